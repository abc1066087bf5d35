===============================================================================
Outlines at RTL freeze
===============================================================================

1. Sizes
========

The RTL was frozen at commit 9a3a012. The outlines below are those of the
floorplan scripts at that commit (``lane_floorplan.tcl`` and
``top_floorplan.tcl``), read from the floorplan checkpoints of the lane's
second run (``build/lane2``) and of the top's fifth placement. The lane's
outline follows from its cell and SRAM area at 53% final utilization, and
the top's from the lane row, at 1.9:1 so that the shorter revision stays
near 2:1.

The die and core of each level are given in the next table, in um.

================================ ===================== =====================
Level                            Die                   Core
================================ ===================== =====================
``rxdec_lane``                   57.456 x 198.720      56.592 x 196.560
``rxdec_top``, base revision     463.968 x 244.080     459.648 x 239.760
``rxdec_top``, shorter revision  463.968 x 214.790     459.648 x 210.470
================================ ===================== =====================

2. North strip
==============

The north strip is 12% of the base height, from y = 214.790 um to the top
edge (29.290 um). It holds standard cells of the top only, and the AXI4-Lite
pins on its north edge. The shorter revision's outline ends at y = 214.790
um, its AXI4-Lite pins keep their order and x positions on the new north
edge, and the west, east and south pins keep their coordinates. The aspect
ratios are 1.90:1 for the base revision and 2.16:1 for the shorter one.

The lane row stands from y = 15.120 um to 213.840 um, under the strip, with
the lanes at x = 154.656, 223.776, 292.896 and 362.016 um and 11.664 um
between them.

3. Shorter core
===============

The core of the shorter revision in the table above kept the base's margin
of 2.16 um, so it would end at y = 212.630 um, under the top of the lanes
(213.840 um). The shorter floorplan (``flow/pnr/top_short.tcl``, made from
the base floorplan) therefore takes its core up to one row below the north
edge, to y = 214.380 um after row rounding, and the core is 459.648 x
212.220 um. The die is as above. Its pins were compared with the base's on
both floorplans by ``scripts/compare_pins.py``::

    pins compared: 159 east, 107 north, 21 south, 155 west; base 244.080 um high, short 214.790 um
    compare_pins: PASS

The comparison on the final layouts is part of ``make signoff``
(``check-pins``); its result is in the top's routing record.
