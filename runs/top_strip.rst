The top's north strip and its congestion
========================================

Runs: ``make layout-ellijay`` on the first synthesized netlists, global placement
and a trial global route of the top with the partitions as abstracts.

The plan's strip of 25 um (24.84 um on the row grid) left the three upright
regfiles of the regrouping buffer blocking M2 to M4 across nearly all of the deep
part of the strip above the gain. Global routing showed hot spots of up to 185%
there and 4,805 overflowing tracks, and the top's logic, spread by the placer into
the channels between partitions, missed timing by 249 ps.

Three changes followed, each from the congestion map and the picture:

* The strip grew to 32.4 um (47.5 um over the gain), which leaves an east-west
  corridor of 8.5 um above the regfiles.
* Soft blockages over the channels and the south margin keep the top's logic in
  the strip, and the registers of ``smp_valid`` and ``smp_first`` stand in a small
  region beside their south pins.
* The gain's pins were moved out from under the regfiles.

=============================  ===========  ==========  ==========
Run                            Overflow     WNS (SS)    TNS
=============================  ===========  ==========  ==========
strip 24.84 um, no blockages   4,805        -249 ps
strip 32.4 um, blockages       702
gain pins clear of regfiles    496          -61.4 ps    -61.4 ps
=============================  ===========  ==========  ==========

The remaining miss is one register-port path, from the command address to the
held read data, under the crossing's 1.25 ns bound. It is the register read
multiplexer, not wire. 496 tracks (0.1% of the die over 100%) still overflow, so
the top was not taken to detailed routing from this floorplan.
