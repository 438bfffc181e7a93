.. ==========================================================================
.. eco1_handoff.rst
.. Release 1.1 hand-off views and their checks
.. ==========================================================================

===========================================
Release 1.1 hand-off views and their checks
===========================================

Release 1.1 hands off the views of 1.0 from the ECO layout, and adds a
timing model of the scan shift mode at each corner. ``make eco1_handoff``
and ``make check_eco1_handoff`` run the hand-off targets of 1.0 with the
ECO's stage, constraints and sign-off run, into ``build/krosnova_cnm/eco1``.
The figures below are those of run 8 (record ``eco1``), which ran both
targets on the ECO layout, and of ``make check_eco1_handoff_cases`` in the
same run. The targets were first tried on the 1.0 layout before the ECO
layout existed.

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
   west in              setup    -0.41               -0.53
   west in              hold     +0.31               +0.46
   apb in               setup    -4.72 (flagged)     -7.11
   apb in               hold     +0.09               -25.04
   east out             setup    -0.27               -0.32
   east out             hold     -0.19               -0.19
   apb out              setup    -0.47               -0.47
   apb out              hold     -0.15               -0.24
   temp_alarm           setup    -0.48               -0.48
   temp_alarm           hold     -0.18               -0.18
   scan in              setup    -0.13               -0.23
   scan in              hold     +0.04               +0.21
   scan out             setup    +0.18               +1.07
   scan out             hold     -0.08               -0.34
   clock insertion      latest   -0.95               n/a
   ===================  =======  ==================  ==================

The check ended with ``models: 60 passed, 0 failed, 3 of the passed
flagged, limit 2.0 ps``. The flagged figures are those of the APB address
inputs, the same as in the functional models, where the model's timer
gives some complex gates longer delays than the sign-off's (record
``handoff``). The one optimistic figure over 1 ps is ``scan_out[4]`` at SS,
1.07 ps, within the limit. The functional models of 1.1 passed the same
check (``models: 48 passed, 0 failed, 3 of the passed flagged``) and have no
arcs to ``scan_out``, which is constant in ``func``.

2 Constraints against sign-off
==============================

Timing the ECO layout with each hand-off constraint file gave the worst
slack of every port group of the ECO's own sign-off run to 0.00 ps, at
every corner: 11 groups in ``func`` and 15 in ``shift``. In ``func`` the
``scan out`` group is absent on both sides, because the gated outputs are
constant there. On the 1.0 layout, tried first, the same files failed in
that group alone, since the 1.0 layout does not gate ``scan_out``::

   scan out     setup       missing     -3327.75           scan_out[3]        FAIL

3 Abstract and pin order
========================

The abstract of 1.1 passed the 19 items of ``check_abstract``, and
``check_frozen_abstract`` found it equal to the 1.0 abstract past its
comment lines (2,538 lines, 305 pins, 14 obstruction layers), and the pin
order file identical (303 pins). Integration therefore replaces only the
GDS, netlist, SPEF, timing models and constraints.

4 Failing cases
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

5 Release 1.0
=============

``make handoff`` and ``make check_handoff`` were run again on the 1.0
layout after the change. The hand-off folder equalled the one before past
the date line of the three SPEF files, and the reports of the constraint,
model and abstract checks were the same byte for byte. The three cases of
1.0 failed with the figures of record ``handoff``.

6 Not checked
=============

The abstract of 1.1 is compared with that of 1.0 exactly, so any change of
a pin, an obstruction or the outline fails the release. The shift models
were not read in a chip with both modes, and, like the functional ones,
they leave out the reset bounds.
