.. ==========================================================================
.. handoff.rst
.. Hand-off views of the routed block, checked against sign-off
.. ==========================================================================

=======================================
Hand-off views checked against sign-off
=======================================

``make handoff`` writes the views that chip integration reads, and ``make
check_handoff`` compares them with the routed block and the sign-off run.
Both are part of ``make signoff``. The figures below are those of run 6
(record ``closure``), and ``runs/reports/handoff_checks.rpt`` holds the
full tables of that run.

1 Cause
=======

The hand-off of run 5 had four faults.

- Its constraints were copies of the project's files, which source the
  sign-off's helper for the port budgets, so they did not stand alone. The
  shift file was not copied at all, because the Makefile left its name
  empty.
- Its one SPEF came from the layout tool's extraction and served every
  corner. That extraction is not the sign-off's, and the APB input paths
  timed 52 ps slower with it.
- Its abstract obstructed M8 and M9 over the whole outline, the M9 supply
  pins included, so the chip's mesh could not reach them.
- Its logs of the three corners went to one file.

2 Fix
=====

The parasitics are extracted at each corner in a session of their own, as
sign-off extracts them, and the SS file equals the sign-off's past its
header. The constraints are written for each mode and corner from the
project's files on the routed layout, with each helper call replaced by
the ``-reference_pin`` that it chose there. The helper takes the register
nearest the mean arrival of each clock at the corner loaded, and that
register differs by corner. Timed at FF, the SS file put the west inputs
2.1 ps short of hold where sign-off had +2.0 ps, so each corner has a file
of its own.

Shift mode is timed with run-time copies of the sequential Liberty whose
clock gates pass the clock without their ``ENA`` and ``SE`` condition, as
sign-off does. With the kit's files ``temp_alarm`` was not timed in shift
mode and the reference registers differed. The timing models are written
one corner a session from ``model.sdc``, which has no driving cell on the
clock ports. The abstract keeps one obstruction over the outline on each of
M1 to M7, lists the M8 straps as obstructions, and leaves M9 to the supply
pins.

3 Constraints against sign-off
==============================

Each hand-off constraint file was timed on the routed block with the
hand-off SPEF of its corner, and the worst slack of each port group was
compared with the sign-off's of that mode and corner. All 78 group figures
(11 a corner in ``func``, 15 in ``shift``) agree to 0.00 ps. The functional
file at SS is listed below.

.. table:: Port groups, func at SS, run 6 (ps)

   ==========  =======  ========  ========  ====  ================
   Group       Check    Sign-off  Hand-off  Diff  Worst port
   ==========  =======  ========  ========  ====  ================
   west        setup    284.56    284.56    0.00  arr_bytes[29]
   west        hold     50.79     50.79     0.00  arr_bytes[31]
   east        setup    237.81    237.81    0.00  pfc_class[6]
   east        hold     141.72    141.72    0.00  pfc_port[8]
   apb in      setup    4011.40   4011.40   0.00  apb_paddr[7]
   apb in      hold     43.25     43.25     0.00  apb_pwdata[6]
   apb out     setup    5270.63   5270.63   0.00  apb_pready
   apb out     hold     132.35    132.35    0.00  apb_prdata[23]
   temp_alarm  setup    9717.83   9717.83   0.00  temp_alarm
   temp_alarm  hold     207.81    207.81    0.00  temp_alarm
   resets      setup    764.74    764.74    0.00  rst_n
   ==========  =======  ========  ========  ====  ================

The check failed as intended on a copy of the SS file whose east output
budget is 2 ps longer (``make check_handoff_sdc_case``)::

   east         setup        237.81       235.81    -2.00  pfc_class[6]       FAIL

4 Timing models against flat timing
===================================

Each model was timed in a top of its own under ``model.sdc``, with the
chip's cell derates on the instance, and compared with flat timing of the
routed block under the same file. The worst difference of each group over
SS, TT and FF is listed below, model minus flat.

.. table:: Model against flat timing, run 6, worst over SS, TT and FF (ps)

   ===================  =======  ==================  ==================
   Group                Check    Group worst         Largest at a port
   ===================  =======  ==================  ==================
   west in              setup    -0.41               -0.52
   west in              hold     +0.31               +0.46
   apb in               setup    -4.72 (flagged)     -7.11
   apb in               hold     +0.08               -25.03
   east out             setup    -0.28               -0.32
   east out             hold     -0.19               -0.19
   apb out              setup    -0.47               -0.47
   apb out              hold     -0.15               -0.24
   temp_alarm           setup    -0.59               -0.59
   temp_alarm           hold     -0.18               -0.18
   clock insertion      latest   -0.96               n/a
   ===================  =======  ==================  ==================

Every difference over 2 ps leaves the model with less slack than the flat
block, and all lie on the APB address inputs. The flat timing comes from
the sign-off's timer and the model from the layout tool's, and the two give
some complex gates different delays (29.65 against 46.36 ps on the B1 to Y
arc of an AO331x1 on the hold path of ``apb_paddr[2]`` in the check of the
previous layout). The model is pessimistic there and is kept, and the
integration notes say so. The check failed as intended on a model written
with the driving cell on the clock ports, which moved the clock insertion
figures at SS by 5.2 to 8.7 ps (``make check_handoff_models_case``). The
three failing cases were run on the layout of run 6.

5 Abstract
==========

``make check_abstract`` compared the abstract with the final layout, the pin
order and the floorplan. Its table of run 6 is below.

.. table:: Abstract content, run 6

   =============================  ==========================  ================================
   Item                           Expected                    Found
   =============================  ==========================  ================================
   outline                        192.240 x 129.600 um        192.240 x 129.600 um
   signal pins                    303 of the pin order        303
   west, north, east pins         M4, M5, M4                  146, 120, 37
   south pins                     none                        none
   edge, layer and place          floorplan and pin order     0 differ
   obstructions M1 to M7          whole outline               one shape each
   obstruction M8                 supply straps               23 shapes
   obstruction above M8           none                        none
   ``VDD``                        POWER, shapes on M9         18 shapes on M9
   ``VSS``                        GROUND, shapes on M9        17 shapes on M9
   antenna figures                as the kit's LEF (none)     none
   =============================  ==========================  ================================

The check failed as intended on a copy with ``apb_paddr[0]`` on M3 (``make
check_abstract_case``). The floorplan, pin and grid scripts agreed with the
abstract and are unchanged.

6 Not checked
=============

The abstract was not placed or routed in a chip, so pin access and the M9
connection are not shown. No model is written for shift mode. The
exceptions that the models leave out (those with ``-to`` or ``-through``,
and the reset bounds) were measured for ``rst_n`` only. Figures through the
register files rest on their typical-only view and are estimates.
