====
Runs
====

One row for each run that decided something, newest last. WNS and TNS are
setup figures at the slow corner in ps; "placed" figures use ideal clocks and
placement parasitics. Hold, overflow and DRC stay empty until the clock tree
and routing exist.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 10 8 9 7 18

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2, cells)
   * - lanes trial, LANES 1 to 3 (``synthesis_lanes.rst``)
     - both
     - synthesis
     - -234 / -225 (LANES 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 77,682 / 101,981 / 135,235 cells
   * - first placement (``placement.rst``)
     - drv_stripe
     - detailed placement
     - -267
     - -279,166
     - n/a
     - n/a
     - n/a
     - n/a
   * - after RTL path fixes, with setup repair (``placement.rst``)
     - drv_stripe
     - detailed placement
     - 0
     - 0
     - n/a
     - 0.099 at global placement
     - n/a
     - 12,648 cell area, 87,651 instances
   * - after RTL path fixes, with setup repair (``placement.rst``)
     - drv_top
     - detailed placement
     - 0
     - 0
     - n/a
     - 0.098 at global placement
     - n/a
     - 4,701 cell area, 36,101 instances
