Pictures
========

The pictures of runs/ are drawn by OpenROAD from each level's DEF, since the
router draws none. ``make pictures`` draws them into the build, and
``make pictures-commit`` copies them here and writes this page from the record
of each (flow/pictures_record.tcl). The build date is that of the newest DEF
that a picture was drawn from, and the commit is the last one of the checkout
when it was drawn.

======================  =================================================  ================  =======  ===========================
Picture                 Drawn from                                         Build date (UTC)  Commit   Generator
======================  =================================================  ================  =======  ===========================
gain_layout.png         gain/final.def                                     2026-12-25 13:28  6ca8cbf  flow/layout_picture.tcl
lane_layout.png         lane/final.def                                     2026-12-25 14:01  6ca8cbf  flow/layout_picture.tcl
ellijay_layout.png      ellijay/final.def                                  2026-12-25 15:00  6ca8cbf  flow/layout_picture.tcl
ellijay_regfiles.png    ellijay/final.def                                  2026-12-25 15:00  6ca8cbf  flow/layout_picture.tcl
ellijay_placement.png   ellijay/final.def, gain/final.def, lane/final.def  2026-12-25 15:00  6ca8cbf  flow/layout_picture.tcl
ellijay_congestion.png  ellijay/5_route_global.def                         2026-12-25 14:59  6ca8cbf  flow/congestion_picture.tcl
======================  =================================================  ================  =======  ===========================

Gain layout
-----------

The routed gain, with its cells in grey and its five covariance memories
filled. Fillers, taps, wires and the supply grid are hidden, so the shade of grey
follows the placement density.

.. image:: gain_layout.png

Lane layout
-----------

The routed lane, drawn as the gain is. The sample delay regfile stands at
the south end of the west column, under the four mean memories.

.. image:: lane_layout.png

Ellijay layout
--------------

The routed top, with the cells of its north strip, the three regfiles of
the regrouping buffer over the gain, and the partitions as the outlines of their
abstracts.

.. image:: ellijay_layout.png

Ellijay regfiles
----------------

The deep part of the top's strip over the gain, 20 um round the three
regfiles, drawn as the top is. Each regfile stands in its halo, and the gain's
north edge runs along the bottom.

.. image:: ellijay_regfiles.png

Ellijay placement
-----------------

The whole block as placed. Each partition's own routed layout, drawn at
the scale of the top, is laid into its outline, and lane2 and lane3 are mirrored
as they are placed. The README shows this picture.

.. image:: ellijay_placement.png

Ellijay congestion
------------------

Routing congestion of the top at global route. Each gcell shows the
larger of its horizontal and its vertical demand over capacity on M2 to M7. The map
comes from OpenROAD's own global router, run with the layers and adjustments of
the top's routing stage on the placement that the flow's global routing stage
wrote. It is therefore that router's estimate for the same placement, not a map
of the routes that the flow's router made. The partitions are covered in grey,
because their blocked tracks count as used and would read as full. Only M7 of
the top crosses them. The regfiles block M1 to M4, so they read as full for the
same reason.

That global route used 17.30% of the top's routing resources, with an overflow
of 0 tracks.

.. image:: ellijay_congestion.png
