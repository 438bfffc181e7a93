.. ==========================================================================
.. trial_synthesis.rst
.. Run 1: trial synthesis and placement at two and three rate lanes
.. ==========================================================================

====================================
Run 1: trial synthesis and placement
====================================

The full RTL at commit c75f7d5 was synthesized and placed twice, with
``RATE_LANES`` at 2 (run 1a) and at 3 (run 1b), to set the lane count that
comes nearest the planned 50,000 standard cells as placed. Both runs went
through the whole flow to detailed placement with scan flip-flops and
stitched chains, from an outline that each run derived from its own netlist
at 50% start utilization.

Results
=======

The figures below come from the synthesis log's closing count, the unit
count run of the Makefile and the placed DEF of each run.

.. table:: Trial figures

   ===============================  ==========  ==========
   Figure                           1a (L = 2)  1b (L = 3)
   ===============================  ==========  ==========
   Synthesized cells                34,475      44,283
   Registers                        9,779       11,416
   Standard cells as placed         37,113      47,578
   Core (um)                        178.4 x     187.9 x
                                    118.8       125.3
   Start utilization                49.5%       50.4%
   Setup slack at placement (ps)    +13.3       +9.2
   Hold slack at placement (ps)     -6.45       -6.45
   Fullest region                   50.7%       53.7%
   ===============================  ==========  ==========

The fill of each region after placement in run 1b is listed below, from
the region report of the placement stage. Every region stays under the
plan's 60% local density.

.. table:: Region fill in run 1b

   ====================  ==========  ==========  ======
   Region                Cells um2   Free um2    Fill
   ====================  ==========  ==========  ======
   north row             1532.7      3832.9      40.0%
   south row             1424.2      3832.9      37.2%
   band west             2206.7      4851.0      45.5%
   band center           2380.1      4436.1      53.7%
   band east             213.2       627.3       34.0%
   APB gap               1088.2      2510.3      43.4%
   lane channels         130.8 to    362.9 each  36.1%
                         157.4                   to 43.4%
   state channels        15.4 to     174.2 each  8.8% to
                         20.6                    11.8%
   ====================  ==========  ==========  ======

The clock tree and hold repair still add cells. On ASAP7 with about 11,000
registers that is estimated at 1,500 to 3,000, so three lanes end near
50,000 and two lanes near 40,000. ``RATE_LANES`` is therefore 3 from commit
d574387 on.

Cells by unit at three lanes, from the unit count run, are listed below
against the plan's estimate at two lanes.

.. table:: Cells by unit

   ======================  ==========  =====================================
   Unit                    Cells       Plan estimate
   ======================  ==========  =====================================
   six lanes               13,578      9,000 (lanes and bank ports)
   drain                   5,802       part of 1,000 for the rest
   rate engine             16,025      18,000 for two lanes
   probability store       1,135       2,000 with the markers
   markers                 320
   PFC unit                169
   APB slave               2,612       5,000 with the configuration transfer
   configuration transfer  5,841
   sensor interface        198
   sweep control, top      297
   total                   45,977      50,000 (as placed)
   ======================  ==========  =====================================

Diagnosis
=========

The lanes are larger than planned because each counter bank's wrapper keeps
a write-first register (65 flip-flops a bank) and each lane keeps two carry
logs. The drain grew from 2,485 cells at two lanes to 5,802 at three, since
one step can then span two counter words and it holds two words for each of
the six lanes. The configuration transfer holds four copies of the 848-bit
class set (working, committed, staged and active), which the committed-set
and reload rules of the interface specification (section 6) need.

At three lanes every rate lane reads all four state banks, whose rows lie on
the north and south edges about 60 um apart across the sensor. The placed
setup slack at three lanes (+9.2 ps, worst path inside the divider) shows
that this read still fits its cycle, so the bank map stays ``q[1:0]`` and no
extra read stage was needed.

What was not checked
====================

Neither run built a clock tree or routed, so hold and wire delays after
routing are open here. The cell counts after the clock tree are estimates.
