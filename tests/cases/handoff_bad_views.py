# A copy of one level's hand-off views, as links to the good ones, with one
# view spoilt, which the view check must find:
#   python handoff_bad_views.py liberty|lef VIEWS LEVEL OUT
# liberty: the fast timing model is the slow one, as a session with several
#   corners loaded writes it
# lef: the first signal pin of the abstract is moved west by 24 nm, one pin
#   width
import os
import re
import shutil
import sys

fault, views, level, out = sys.argv[1:5]
spoilt = {"liberty": level + "_fast.lib", "lef": level + ".lef"}
if fault not in spoilt:
    sys.exit("unknown fault %s" % fault)
source = os.path.join(views, level)
target = os.path.join(out, level)
shutil.rmtree(out, ignore_errors=True)
os.makedirs(target)
for name in os.listdir(source):
    if name != spoilt[fault] and not name.endswith(".log"):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

if fault == "liberty":
    os.symlink(os.path.abspath(os.path.join(source, level + "_slow.lib")), os.path.join(target, spoilt[fault]))
    print("%s is the slow model" % spoilt[fault])
else:
    text = open(os.path.join(source, level + ".lef")).read()
    pin = re.search(r"^  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;\n(.*?)^  END \1$", text, re.S | re.M)
    if pin is None:
        sys.exit("no signal pin in %s.lef" % level)
    rectangle = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(2))
    west, east = float(rectangle.group(1)) - 0.024, float(rectangle.group(3)) - 0.024
    moved = "RECT  %.3f %s %.3f %s ;" % (west, rectangle.group(2), east, rectangle.group(4))
    begin, end = pin.start(2) + rectangle.start(), pin.start(2) + rectangle.end()
    text = text[:begin] + moved + text[end:]
    open(os.path.join(target, spoilt[fault]), "w").write(text)
    print("moved pin %s of %s to x %.3f" % (pin.group(1), spoilt[fault], west))
