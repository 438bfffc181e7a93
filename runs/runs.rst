.. ==========================================================================
.. runs.rst
.. Krosnova-CNM table of layout runs
.. ==========================================================================

======================
Krosnova-CNM run table
======================

Each layout run below was made with ``make`` at the commit named, at the SS corner
with the functional constraints, four threads. Slack is setup slack with 5%
derates and 28 ps uncertainty; before the clock tree it is taken with ideal
clocks. Cells are standard cells without taps and fill. Area is the
``Design area`` of the layout tool, cells and macros. A record of each run
that decided something is linked in the last column.

.. table:: Layout runs

   ====  ========  ==========  ===========  =======  =======  ========  ========  =====  ======  =======  =========================
   Run   Commit    RATE_LANES  Stage        WNS ps   TNS ps   Hold ps   Overflow  DRC    Cells   Area um2 Record
   ====  ========  ==========  ===========  =======  =======  ========  ========  =====  ======  =======  =========================
   1a    c75f7d5   2           placement    +13.3    0        -6.45     n/a       n/a    37,113  11,512   trial_synthesis
   1b    c75f7d5   3           placement    +9.2     0        -6.45     n/a       n/a    47,578  13,043   trial_synthesis
   ====  ========  ==========  ===========  =======  =======  ========  ========  =====  ======  =======  =========================

Runs that decided something outside the layout are recorded too. Run 2
(record ``mutants``) is the first mutant run, which found that the lane's
field write was simulated wrongly in the mutant flow's netlist form.
