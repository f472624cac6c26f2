#!/bin/bash
set -euo pipefail

# the checker refuses paths through links and inputs in its working folder
out=$(realpath -m "$OUT")
rm -rf "$out"
mkdir -p "$out/in"

# reference
arguments=(--top "$TOP" -o "$out/in/reference.v" --findings "$out/in/findings.txt" --threads "${THREADS:-4}")
for library in $LIBERTY $MACRO_LIBERTY; do
  arguments+=(--lib "$library")
done
for box in ${BLACKBOXES:-}; do
  arguments+=(--blackbox "$box")
done
for port in ${REMOVE_PORTS:-}; do
  arguments+=(--remove-port "$port")
done
gatesyn ref "${arguments[@]}" $SOURCES

# netlist, with the removed output ports turned into wires
python3 - "$NETLIST" "$out/in/netlist.v" "$TOP" ${REMOVE_PORTS:-} <<'EOF'
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
if ports:
    start = re.search(r'\bmodule\s+\\?%s\b' % re.escape(top), text)
    if not start:
        sys.exit('module %s not found in %s' % (top, source))
    end = text.index('endmodule', start.end())
    module = text[start.start():end]
    header_end = module.index(';')
    header, body = module[:header_end], module[header_end:]
    for port in ports:
        header, count = re.subn(r',?\s*\b%s\b(?=\s*[,)])' % re.escape(port), '', header, count=1)
        body, declared = re.subn(r'\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;' % re.escape(port),
                                 r'wire\1%s;' % port, body, count=1)
        if not count or not declared:
            sys.exit('output %s not found in module %s' % (port, top))
    header = re.sub(r'\(\s*,', '(', header)
    text = text[:start.start()] + header + body + text[end:]
open(target, 'w').write(text)
EOF

# where the reference leaves values open (x, undriven, unique or parallel cases),
# the netlist may take any of them
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$out/in/findings.txt"; then
  golden_x=dont_care
fi

# hints of the synthesis run
hints=""
if [ -n "${STAGES:-}" ]; then
  cp -r "$STAGES" "$out/in/stages"
  hints="hints: ['in/stages']"
fi

# job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$(printf "'%s', " $LIBERTY $MACRO_LIBERTY | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " $CLOCKS | sed 's/, $//')]"
  echo "constants: {scan_en: 0}"
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "$hints"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${BUDGET:-1200}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

# only exit 0 is a proof
cd "$out"
eqcheck --config job.yaml
