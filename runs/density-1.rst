=========================================
density-1: placed density per port column
=========================================

Row R11 of the design review asked for the placed density of each port column, the keep-out column
against the others. ``flow/check_floorplan.tcl`` (``make check-floorplan``) now measures it as the
standard-cell area whose centre lies between a column's two payload SRAMs' outer edges, over that
column's row area that no macro and no hard placement blockage covers. A column may reach 70%, and
column 3, beside the keep-out, may stand at most 15 points above the mean of the others.

On route-4's placed database (``3_place.odb``) and on its globally placed one
(``3_3_place_gp.odb``, which CI now checks):

.. list-table::
   :header-rows: 1

   * - Column
     - Free row area (um2)
     - Cells after detailed placement (um2)
     - Density
     - After global placement
   * - 0
     - 6,581
     - 3,200
     - 48.6%
     - 48.5%
   * - 1
     - 6,585
     - 2,896
     - 44.0%
     - 44.1%
   * - 2
     - 6,581
     - 2,613
     - 39.7%
     - 39.7%
   * - 3
     - 5,498
     - 2,036
     - 37.0%
     - 37.0%

Column 3 has 16% less free row area than the others, as the keep-out takes its south-east rows,
but the placer put less logic there too, so it stands lowest, not at the 60% that the
specification planned for. The rest of the logic sits in the west strip.

The check was seen to fail on a bad input, a copy of ``3_place.odb`` with every standard cell of
column 0 moved by the columns' pitch into column 3 (18,429 cells, scratch script)::

    FAIL  no cell in the keep-out _090734_ _090773_ _090774_ _090775_ _090776_
    pass  column 0 placed density 0.4% (29 of 6581 um2 of free rows, at most 70%)
    FAIL  column 3 placed density 94.7% (5206 of 5498 um2 of free rows, at most 70%)
    FAIL  column 3 beside the keep-out 94.7% against 28.0% in the others (at most 15 points above)
    3 floorplan or scan checks failed
