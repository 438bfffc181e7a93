.. ==========================================================================
.. eco1_handoff.rst
.. Release 1.1 hand-off targets tried on the 1.0 layout
.. ==========================================================================

=============================================
Release 1.1 hand-off tried on the 1.0 layout
=============================================

Release 1.1 hands off the views of 1.0 from the ECO layout, and adds a
timing model of the scan shift mode at each corner. ``make eco1_handoff``
and ``make check_eco1_handoff`` run the hand-off targets of 1.0 with the
ECO's stage, constraints and sign-off run, into ``build/krosnova_cnm/eco1``.
The ECO layout and its sign-off run did not exist yet, so both targets were
run on the 1.0 layout and its sign-off run, with the constraints of 1.1::

   make eco1_handoff ECO1_STAGE=12_eco ECO1_SIGNOFF_OUT=build/krosnova_cnm/signoff/full
   make check_eco1_handoff ECO1_STAGE=12_eco ECO1_SIGNOFF_OUT=build/krosnova_cnm/signoff/full
   make check_eco1_handoff_cases ECO1_STAGE=12_eco ECO1_SIGNOFF_OUT=build/krosnova_cnm/signoff/full

1 Shift models
==============

The shift models are written as the functional ones are, one corner and
mode a session, from ``model_shift.sdc`` and with the run-time sequential
libraries whose clock gates pass the clock with ``SE`` at 1. They hold 200
setup and hold arcs, 16 more than the functional models (the ``scan_in``
pins). Each was timed in a top of its own under ``model_shift.sdc`` and
compared with flat timing of the routed block under the same file. The
worst difference of each group over SS, TT and FF is listed below, model
minus flat.

.. table:: Shift model against flat timing, worst over SS, TT and FF (ps)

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
   scan in              setup    -0.13               -0.23
   scan in              hold     +0.02               +0.17
   scan out             setup    -0.50               -0.63
   scan out             hold     +0.05               -0.28
   clock insertion      latest   -0.96               n/a
   ===================  =======  ==================  ==================

The check ended with ``models: 60 passed, 0 failed, 3 of the passed
flagged, limit 2.0 ps``. The flagged figures are those of the APB address
inputs, the same as in the functional models, where the model's timer
gives some complex gates longer delays than the sign-off's (record
``handoff``). The functional models of 1.1 equalled those of 1.0 byte for
byte, because the model leaves out the false path to ``scan_out`` that 1.1
removes.

2 Constraints against sign-off
==============================

All 15 groups of the shift files agreed with the 1.0 sign-off to 0.00 ps
at every corner. The functional files failed in the ``scan out`` group
alone, at every corner::

   scan out     setup       missing     -3327.75           scan_out[3]        FAIL
   scan out     hold        missing       141.55           scan_out[2]        FAIL

The 1.1 constraints time ``scan_out`` in functional mode, because the ECO
gates it with ``scan_en``. The 1.0 layout does not gate it, and its
sign-off had the false path, so the group is missing on that side. On the
ECO layout ``scan_out`` is constant in functional mode and the group must
be missing on both sides. The other 11 groups agreed to 0.00 ps.

3 Failing cases
===============

Every case failed as intended (``make check_eco1_handoff_cases``). The
results are listed below.

.. table:: Cases of the release 1.1 checks

   ==============================  ============================================
   Case                            Finding
   ==============================  ============================================
   SS file, east budget +2 ps      east setup -2.00 ps, FAIL
   func model with clock driver    clock insertion 5.18 to 8.66 ps late, FAIL
   shift model with clock driver   clock insertion 5.18 to 8.71 ps late, and
                                   seven port groups up to 24.43 ps
                                   optimistic, FAIL
   abstract with a pin on M3       north pins and pin places, FAIL
   ``apb_paddr[0]`` moved 0.192    abstract text, pin shapes, pin order text
   um east in abstract and pin     and rows, FAIL
   order
   ==============================  ============================================

4 Release 1.0
=============

``make handoff`` and ``make check_handoff`` were run again on the 1.0
layout after the change. The hand-off folder equalled the one before past
the date line of the three SPEF files, and the reports of the constraint,
model and abstract checks were the same byte for byte. The three cases of
1.0 failed with the figures of record ``handoff``.

5 Not checked
=============

The ECO layout, its sign-off run and so the functional constraints of 1.1
against their own sign-off were not available. Its abstract is compared
with that of 1.0 exactly, so any change of a pin, an obstruction or the
outline fails the release. The shift models were not read in a chip with
both modes, and, like the functional ones, they leave out the reset
bounds.
