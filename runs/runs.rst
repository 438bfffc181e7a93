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
clocks, and from the clock tree on it is the layout tool's own estimate at
SS (setup) and FF (hold), except in the sign-off row, which is the sign-off
command's figure on extracted parasitics. Cells are standard cells without
taps and fill. Area is the
``Design area`` of the layout tool, cells and macros. A record of each run
that decided something is linked in the last column.

.. table:: Layout runs

   ====  ========  ==========  ===========  =======  =======  ========  ========  =====  ======  ========  =========================
   Run   Commit    RATE_LANES  Stage        WNS ps   TNS ps   Hold ps   Overflow  DRC    Cells   Area um2  Record
   ====  ========  ==========  ===========  =======  =======  ========  ========  =====  ======  ========  =========================
   1a    c75f7d5   2           placement    +13.3    0        -6.45     n/a       n/a    37,113  11,512    trial_synthesis
   1b    c75f7d5   3           placement    +9.2     0        -6.45     n/a       n/a    47,578  13,043    trial_synthesis
   3     f522723   3           placement    -0.06    -0.06    +9.57     n/a       n/a    47,960  13,069    first_signoff
   3     f522723   3           clock tree   +30.88   0        +9.78     n/a       n/a    49,911  13,309    first_signoff
   3     f522723   3           global rte   +27.66   0        +5.47     0         n/a    49,918  13,310    first_signoff
   3     f522723   3           detail rte   +28.99   0        +5.38     0         0      49,918  13,310    first_signoff
   3     f522723   3           ECO          +28.98   0        +9.46     0         0      50,976  13,390    first_signoff
   3     f522723   3           sign-off     +33.7    0        +2.0      0         0      50,976  13,269    first_signoff
   4     ca86a61   3           sign-off     +33.7    0        +2.0      0         0      50,976  13,269    first_signoff
   5     9245437   3           sign-off     +33.7    0        +2.0      0         0      50,976  13,269    first_signoff
   6     0431e1a   3           placement    >= 0     0        +9.89     n/a       n/a    48,127  13,048    closure
   6     0431e1a   3           clock tree   +26.02   0        +9.20     n/a       n/a    50,470  13,350    closure
   6     0431e1a   3           global rte   +18.94   0        +5.27     0         n/a    50,495  13,353    closure
   6     0431e1a   3           detail rte   +22.12   0        +4.57     0         0      50,495  13,353    closure
   6     0431e1a   3           ECO          +22.10   0        +8.82     0         0      51,552  13,433    closure
   6     0431e1a   3           sign-off     +29.5    0        +8.3      0         0      51,552  13,312    closure
   7     e7d548a   3           sign-off     +29.5    0        +8.3      0         0      51,552  13,312    release
   8     6f0edce   3           ECO 1.1      +22.06   0        +8.82     0         0      51,598  13,437    eco1
   8     6f0edce   3           sign-off     +29.5    0        +8.4      0         0      51,598  13,317    eco1
   9     83df9e7   3           sign-off     +29.5    0        +8.3      0         0      51,552  13,312    eco1
   9     83df9e7   3           sign-off     +29.5    0        +8.4      0         0      51,598  13,317    eco1
   11    52be711   3           placement    -51.0    n/a      +9.73     n/a       n/a    n/a     13,199    grade
   12    db6ae58   3           placement    -7.56    -129.1   +9.83     n/a       n/a    52,131  13,980    grade
   12    db6ae58   3           clock tree   +20.59   0        +9.84     n/a       n/a    54,994  14,331    grade
   12    db6ae58   3           global rte   +27.21   0        +4.57     0         n/a    55,004  14,331    grade
   12    db6ae58   3           detail rte   +32.17   0        +5.48     0         0      55,004  14,331    grade
   12    db6ae58   3           ECO          +31.83   0        +10.62    0         0      56,130  14,417    grade
   14    bdc1a41   3           sign-off     +37.7    0        +8.9      0         0      n/a     n/a       grade
   17    ae62a0e   3           placement    -6.70    -6.70    +9.71     n/a       n/a    52,086  13,970    grade
   17    ae62a0e   3           clock tree   +25.24   0        +9.36     n/a       n/a    54,741  14,305    grade
   17    ae62a0e   3           global rte   +19.99   0        +1.76     0         n/a    54,766  14,305    grade
   17    ae62a0e   3           detail rte   +22.67   0        +3.95     0         0      54,766  14,305    grade
   17    ae62a0e   3           ECO          +22.68   0        +12.53    0         0      55,909  14,390    grade
   17    ae62a0e   3           sign-off     +28.3    0        +3.5      0         0      55,909  14,270    grade
   18    bb154cd   3           sign-off     +29.5    0        +8.3      0         0      51,552  13,312    grade
   18    bb154cd   3           sign-off     +29.5    0        +8.4      0         0      51,598  13,317    grade
   18    bb154cd   3           sign-off     +28.3    0        +3.5      0         0      55,909  14,270    grade
   23    a0743b8   3           sign-off     +29.5    0        +8.3      0         0      51,552  13,312    grade
   23    a0743b8   3           sign-off     +29.5    0        +8.4      0         0      51,598  13,317    grade
   23    a0743b8   3           sign-off     +28.3    0        +3.5      0         0      55,909  14,270    grade
   25    c2da24a   3           ECO 1.3      +22.06   0        +6.28     0         0      51,598  13,437    eco2
   25    c2da24a   3           sign-off     +29.5    0        +6.1      0         0      51,598  13,317    eco2
   27    637b89e   3           sign-off     +29.5    0        +8.3      0         0      51,552  13,312    eco2
   27    637b89e   3           sign-off     +29.5    0        +8.4      0         0      51,598  13,317    eco2
   27    637b89e   3           sign-off     +28.3    0        +3.5      0         0      55,909  14,270    eco2
   27    637b89e   3           sign-off     +29.5    0        +6.1      0         0      51,598  13,317    eco2
   35    85b80bc   3           placement    -26.81   -147.10  +9.73     n/a       n/a    45,648  13,005    grade_area
   35    85b80bc   3           clock tree   +13.21   0        +9.78     n/a       n/a    48,457  13,342    grade_area
   35    85b80bc   3           global rte   +16.29   0        +6.45     0         n/a    48,440  13,344    grade_area
   35    85b80bc   3           detail rte   +17.15   0        +4.71     0         0      48,440  13,344    grade_area
   35    85b80bc   3           ECO          +17.14   0        +9.37     0         0      49,491  13,424    grade_area
   38    beefd3b   3           sign-off     +24.3    0        +11.1     0         0      49,491  13,303    grade_area
   40    b33d07f   3           sign-off     +29.5    0        +8.3      0         0      51,552  13,312    grade_area
   40    b33d07f   3           sign-off     +29.5    0        +8.4      0         0      51,598  13,317    grade_area
   40    b33d07f   3           sign-off     +24.3    0        +11.1     0         0      49,491  13,303    grade_area
   40    b33d07f   3           sign-off     +29.5    0        +6.1      0         0      51,598  13,317    grade_area
   45    c5aa15e   3           clock tree   +24.67   0        +9.35     n/a       n/a    n/a     n/a       crossing
   45    c5aa15e   3           global rte   +14.66   0        +2.75     13        n/a    n/a     n/a       crossing
   45    c5aa15e   3           ECO          +15.91   0        +6.55     13        0      n/a     n/a       crossing
   46    c5aa15e   3           sign-off     +21.0    0        +4.5      13        0      51,670  13,448    crossing
   45    c5aa15e   3           clock tree   +10.83   0        +9.59     n/a       n/a    n/a     n/a       crossing
   45    c5aa15e   3           global rte   +12.24   0        +5.89     1         n/a    n/a     n/a       crossing
   45    c5aa15e   3           ECO          +12.98   0        +10.29    1         0      n/a     n/a       crossing
   47    c5aa15e   3           sign-off     +22.9    0        +9.9      1         0      49,604  13,451    crossing
   49    0d1b791   3           placement    -8.57    n/a      +9.85     n/a       n/a    n/a     13,062    crossing
   49    0d1b791   3           clock tree   +15.49   0        +8.73     n/a       n/a    50,944  13,395    crossing
   49    0d1b791   3           global rte   +15.66   0        +5.09     21        n/a    50,918  13,392    crossing
   49    0d1b791   3           detail rte   +18.67   0        +6.76     21        0      50,918  13,392    crossing
   49    0d1b791   3           ECO          +18.67   0        +10.41    21        0      51,946  13,472    crossing
   50    0d1b791   3           sign-off     +25.9    0        +7.6      21        0      51,946  13,472    crossing
   49    0d1b791   3           placement    -0.49    n/a      +9.61     n/a       n/a    n/a     12,982    crossing
   49    0d1b791   3           clock tree   +23.80   0        +9.59     n/a       n/a    48,228  13,347    crossing
   49    0d1b791   3           global rte   +13.40   0        +6.96     32        n/a    48,238  13,347    crossing
   49    0d1b791   3           detail rte   +18.97   0        +4.16     32        0      48,238  13,347    crossing
   52    e719e33   3           ECO          +18.97   0        +10.99    32        0      49,265  13,427    crossing
   52    e719e33   3           sign-off     +25.6    0        +8.9      32        0      49,265  13,427    crossing
   57    339fc36   3           placement    +7.5     n/a      +9.79     n/a       n/a    n/a     13,047    withdrawn_release
   57    339fc36   3           clock tree   +22.17   0        +9.67     n/a       n/a    n/a     13,362    withdrawn_release
   57    339fc36   3           global rte   +26.70   0        +5.34     3         n/a    n/a     13,363    withdrawn_release
   57    339fc36   3           detail rte   +31.58   0        +7.06     3         0      n/a     13,363    withdrawn_release
   57    339fc36   3           ECO          +31.58   0        +7.02     3         0      51,507  13,443    withdrawn_release
   59    339fc36   3           sign-off     +39.0    0        +2.9      3         0      51,507  13,443    withdrawn_release
   57    339fc36   3           placement    +6.3     n/a      +9.71     n/a       n/a    n/a     12,973    withdrawn_release
   57    339fc36   3           clock tree   +18.11   0        +9.28     n/a       n/a    n/a     13,359    withdrawn_release
   57    339fc36   3           global rte   +16.74   0        +6.16     6         n/a    n/a     13,360    withdrawn_release
   57    339fc36   3           detail rte   +18.84   0        +8.53     6         0      n/a     13,360    withdrawn_release
   57    339fc36   3           ECO          +18.81   0        +9.35     6         0      49,497  13,440    withdrawn_release
   60    339fc36   3           sign-off     +25.4    0        +7.3      6         0      49,497  13,440    withdrawn_release
   72    4c1975a   3           scan enable  +31.58   0        +7.02     3         0      51,523  13,444    scan_out_enable
   73    4c1975a   3           sign-off     +39.0    0        +2.9      3         0      51,523  13,444    scan_out_enable
   ====  ========  ==========  ===========  =======  =======  ========  ========  =====  ======  ========  =========================

Runs that decided something outside the layout are recorded too. Run 2
(record ``mutants``) is the first mutant run, which found that the lane's
field write was simulated wrongly in the mutant flow's netlist form.

Run 4 is ``signoff run --record`` on the layout of run 3 after the unread
APB inputs were listed (commit ca86a61). It ended with ``SIGNOFF PASS
krosnova_cnm: 28 passed``, and its main figures are in ``signoff.csv``,
which the sign-off command writes and the record check compares later runs
with.

Run 5 is ``make signoff THREADS=4`` on a clean checkout of commit 9245437.
It rebuilt every stage, gave the same figures as run 3, and ended with
``SIGNOFF PASS krosnova_cnm: 29 passed`` with the record check passing
against run 4. The measurement scripts, the clock report, the scan shift
check and the four-state check all passed, so the design is signed off at
that commit.

Run 6 is ``make signoff THREADS=4`` with ``--record`` in the working
checkout of commit 0431e1a, after the fix of fault C3, the narrowing of the
timing exceptions and the hold repair against the sign-off's port
reference. It rebuilt every stage from synthesis on the frozen outline and
ended with ``SIGNOFF PASS krosnova_cnm: 28 passed``, with the record
written. Placement slack is taken with ideal clocks and reads no negative
end. Record ``closure`` gives its figures, and ``handoff`` its hand-off
checks.

Run 7 is ``make signoff THREADS=4`` on a clean checkout of commit e7d548a,
followed by ``signoff run --release`` on the same build. It rebuilt the
layout of run 6 byte for byte, both sign-offs ended with ``SIGNOFF PASS``,
and every own check passed, so commit e7d548a is release 1.0 (record
``release``).

Run 8 is ``make eco1_signoff THREADS=4 SIGNOFF_ARGS=--record`` in the
working checkout of commit 6f0edce: the ECO of release 1.1 on the layout of
run 7, its hand-off and the sign-off of ``krosnova_cnm-eco1``, with the ECO's
row of ``signoff.csv`` written. Its ECO row gives the flow's own figures
after the ECO stage. Record ``eco1`` gives its figures, and
``eco1_handoff`` its hand-off checks.

Run 9 is ``make signoff THREADS=4`` on a clean checkout of commit 83df9e7.
It rebuilt release 1.0 and signed it off (first row, ``SIGNOFF PASS
krosnova_cnm: 29 passed``, record passing against run 6), then built the ECO
of release 1.1 on that layout and signed it off (second row, ``SIGNOFF PASS
krosnova_cnm-eco1: 30 passed``, record passing against run 8), and every own
check of both passed. Its layouts equal those of run 8 byte for byte, so
commit 83df9e7 is release 1.1 (record ``eco1``).


Runs 10 to 18 belong to the 1,250 MHz grade ``krosnova_cnm_1250`` (record
``grade``), whose rows give the layout tool's slack against its 800 ps
period. Run 10 timed release 1.0's final layout at 800 ps to derive the
grade's budget (worst setup -111.48 ps). Run 11 placed release 1.1's RTL
at 800 ps (worst register class, the divider, -51.0 ps). Run 12 built the
retimed rate lane to the ECO stage: 48,418 cells at synthesis, 1,819
flip-flops more than run 11, and placed timing within 5% of the period.
Run 13 stopped with ``SIGNOFF ERROR`` on the key of an open item. Run 14,
the first whole sign-off of the grade, failed ``electrical`` on the 16
gated scan outputs, which then gained port buffers. Runs 15 and 16 are the
stand-in runs of coverage and mutants without the locked ``reset_hold``
run, which fails at 800 ps by its own stimulus check. Run 17 is ``make
grade_signoff SIGNOFF_ARGS=--record`` at commit ae62a0e, with the grade's
pins copied from release 1.0's layout and its thread count pinned at 4: it
ended with ``SIGNOFF OPEN krosnova_cnm_1250: 24 passed; open: bench,
coverage, mutants, gatesim`` and wrote the grade's row of ``signoff.csv``.
Run 18 is ``make signoff THREADS=4`` on a clean checkout of commit bb154cd
on a machine with no earlier build. Its three sign-off rows are release
1.0 (``SIGNOFF PASS krosnova_cnm: 29 passed``), the ECO of release 1.1
(``SIGNOFF PASS krosnova_cnm-eco1: 30 passed``) and the grade
(``SIGNOFF OPEN krosnova_cnm_1250: 25 passed; open: bench, coverage,
mutants, gatesim``), each with its ``record`` check passing against its row
of ``signoff.csv``, and every own check of the three passed.

Runs 19 to 21 correct the bench's run ``reset_hold`` and trace the grade
against release 1.1 (records ``reset_hold`` and ``grade``, sections 11 to
13). Run 19 ran ``reset_hold`` by hand before and after the bench change of
commit ea57e81, with the commit probe on the bench of commit 15bf3b6 for
the figures before it: the first core command of the sensor-reset half had
landed 24.3 ``clk`` periods before a sweep start at 941 ps and 5.2 at 800
ps. Run 20 is the sign-off's lock, design, bench, coverage and mutant
checks of releases 1.0 and 1.1 and of the grade at commit ea57e81, in
which ``reset_hold`` passed on all three with no ``STIMULUS`` line. Run 21
is ``make ci_traces`` at commit a520064: the output traces of the grade and
of release 1.1 with ``status.patch`` equal in all twelve runs at 941 and at
800 ps, the closed-loop figure traced (25 at 941 ps on the grade as on
release 1.1, 37 at 800 ps from a loop start one sweep later), the landing
of every core command (nearest 52.7 periods before a sweep start), and
the failing cases of the three.

Run 22 is ``.ci/run`` in a fresh clone of commit a520064, beside runs 20
and 23: ``CI PASS`` in 21 min 47 s. Run 23 is ``make signoff THREADS=4`` on
a clean checkout of commit a0743b8 with an empty build. Its three sign-off
rows are release 1.0 (``SIGNOFF PASS krosnova_cnm: 29 passed``), the ECO of
release 1.1 (``SIGNOFF PASS krosnova_cnm-eco1: 30 passed``) and the grade
(``SIGNOFF PASS krosnova_cnm_1250: 29 passed``), each with its ``record``
check passing against its row of ``signoff.csv``, and every own check of
the three passed; it took 3 h 22 min beside run 24 and ended with exit
status 0. Run 24 is ``signoff run`` of the grade with ``--release`` on run
23's build: ``SIGNOFF PASS krosnova_cnm_1250: 29 passed``. Commit a0743b8
is release 1.2 (record ``grade``, section 14).

Runs 25 to 31 belong to release 1.3, the metal-only ECO that fixes fault
F1 in the 1,062.5 MHz block (record ``eco2``). Run 25 is ``signoff run
signoff/krosnova_cnm_eco2.toml --record`` on the working build, launched
at commit c2da24a, whose configuration, patches and stage equal those of
the release commit, on the 1.0 and 1.1 layouts of run 23. It ended with
``SIGNOFF PASS krosnova_cnm-eco2: 29 passed`` and wrote the row of
``signoff.csv``; its ECO row gives the layout tool's figures after stage
14. Run 26 is ``make eco2_checks`` with the comparisons against 1.1 on the
same build, every own check of release 1.3.

Run 27 is ``make signoff THREADS=4`` on a clean checkout of commit 637b89e
with an empty build; it took 2 h 11 min. Its four sign-off rows are
release 1.0 (``SIGNOFF PASS krosnova_cnm: 29 passed``), release 1.1
(``SIGNOFF PASS krosnova_cnm-eco1: 30 passed``), the grade (``SIGNOFF PASS
krosnova_cnm_1250: 29 passed``) and release 1.3 (``SIGNOFF PASS
krosnova_cnm-eco2: 30 passed``), each with its ``record`` check passing
against its row of ``signoff.csv``, and the DEF files of all four layouts
equal those of runs 23 and 25 byte for byte. Every own check passed but
two: ``check_eco1_handoff_cases`` and ``check_eco2_handoff_cases`` stopped
with ``run check_handoff_models first``, because the releases' sub-makes
inherited the jobs of the new ``make -j3`` and each case started before the
model check whose flat timing it reads. Commit ebdd814 runs each release's
own checks one at a time. Run 31 is those two targets and
``eco2_models_against_eco1_case`` run again in run 27's build: every case
failed as it must, and the targets passed. The make of run 27 therefore
ended with exit status 1, on that ordering alone.

Run 28 is ``.ci/run`` in a fresh clone of commit 637b89e, beside run 27:
``CI PASS`` in 18 min 10 s. Run 29 is the sign-off's bench check of
``ready_lag`` on release 1.1's RTL, with a configuration kept outside the
repository: ``FAIL bench`` on the same ``CORE_READY`` line as ``make
ready_lag_case``. Run 30 is ``signoff run signoff/krosnova_cnm_eco2.toml
--release`` on run 27's build: ``SIGNOFF PASS krosnova_cnm-eco2: 30 passed``, its record check passing, in 1 h 0 min. Release 1.3 is the code of
commit 637b89e, which run 27 signed off, with the order of the own checks
of ebdd814 (record ``eco2``); later commits add records and documents. Run
32 is ``.ci/run`` in a fresh clone of commit e3ac643, which holds that
code, beside run 30: ``CI PASS`` in 14 min 9 s, the grade's mutants taking
798 s with eight jobs.

Runs 33 to 39 belong to release 1.4, the grade's area recovery (record
``grade_area``). Run 33 is a set of synthesis trials of the grade's
sources, kept outside the repository, each row of which equals a later
commit's synthesis. Run 34 is ``make area_inventory`` before the first RTL
change. Run 35 is the grade's flow to its final layout at commit 85b80bc,
judged at placement and global routing; the whole flow took about 12
minutes. Run 36 is ``make grade_ci_bench`` at the same commit: coverage
100% of lines and branches, 29 of 30 mutants and 19 of 20 control mutants
caught. Run 37 is ``make trace_compare_grade trace_compare_grade_case`` and
the other traced checks of CI at commit beefd3b: all 18 bench runs trace
equal to release 1.3 at 800 and 941 ps. Run 38 is ``make grade_signoff
SIGNOFF_ARGS=--record`` at commit beefd3b on run 35's layout: ``SIGNOFF
PASS krosnova_cnm_1250: 28 passed``, its goals 8 of 8, and the grade's new
row of ``signoff.csv``. Run 39 is ``.ci/run`` in a fresh clone of commit
59173f9: ``CI PASS`` in 12 min 58 s.

Run 40 is ``make signoff THREADS=4`` on a clean checkout of commit b33d07f
with an empty build; it took 2 h 25 min and ended with exit status 0. Its
four sign-off rows are release 1.0 (``SIGNOFF PASS krosnova_cnm: 29
passed``), release 1.1 (``SIGNOFF PASS krosnova_cnm-eco1: 30 passed``), the
grade at release 1.4 (``SIGNOFF PASS krosnova_cnm_1250: 29 passed``, its
record check 19 of 19 against run 38's row) and release 1.3 (``SIGNOFF PASS
krosnova_cnm-eco2: 30 passed``). Every own check of the four passed on its
first run, which shows the order of commit ebdd814 in a whole run. The DEF
files of releases 1.0, 1.1 and 1.3 equal run 27's byte for byte, and the
grade's equals run 35's. Run 41 is ``signoff run
signoff/krosnova_cnm_1250.toml --release`` on run 40's build: ``SIGNOFF
PASS krosnova_cnm_1250: 29 passed`` in 1 h 4 min. Run 42 is
``.ci/run`` in a fresh clone of commit 50cae1c, beside run 40: ``CI PASS``
in 14 min 13 s.

Runs 43 to 56 belong to releases 1.5 and 1.6, which mend the crossing
faults (record ``crossing``). In the table, the rows of each run come in the
order release 1.5, then 1.6; overflow is that of global routing, which
detailed routing cleared, and the cells of run 45 before its sign-off were
not kept. Run 43 is ``make crossing_case`` at commit c5aa15e: the three
fault runs of the crossing bench fail on release 1.3's RTL at 941 and 800
ps. Run 44 is ``make ci_traces`` at the same commit, all passing. Run 45 is
the first layout of both releases with release 1.0's layout and hand-off
views, and runs 46 and 47 their sign-offs with ``--record``: ``SIGNOFF
PASS`` (28 passed) for both, but release 1.5's hand-off model check failed
in shift mode on two scan outputs, and mutant 11 survived in both. Run 48
is ``signoff run signoff/krosnova_cnm_eco2.toml --only equiv,rtl`` on
release 1.3 rebuilt from this tree, which left its ``tool:`` row as it
was. Run 49 is the second layout of both releases at commit 0d1b791, with
the scan output buffers under their pins and the crossing bench's fourth
run. Run 50 is ``make r15_signoff SIGNOFF_ARGS=--record`` on it:
``SIGNOFF PASS krosnova_cnm-r15: 28 passed``, every own check passing. Run
51 is ``make grade_signoff SIGNOFF_ARGS=--record``: ``SIGNOFF FAIL``, one
inverter of the scan enable tree 5.8 ps over the slew limit. Run 52 is the
grade's final ECO again at commit e719e33, which resized that inverter,
and its sign-off with ``--record``: ``SIGNOFF PASS krosnova_cnm_1250: 28
passed``, its goals 8 of 8, every own check passing. Run 53 is ``make
extra_gates``, in which every extra-bench run of both releases passes on
its final netlist, and ``make r15_frozen_checks grade_frozen_checks``, in
which both abstracts and pin orders equal release 1.0's. Run 54 is ``.ci/run`` in a fresh clone of commit 40b2f1f: ``CI
PASS`` in 9 min 48 s. Runs 55 and 56 are ``signoff run CONFIG --release``
on the builds of runs 50 and 52 at commit b15ab67: ``SIGNOFF PASS
krosnova_cnm-r15: 29 passed`` and ``SIGNOFF PASS krosnova_cnm_1250: 29
passed``, each record check passing.

Runs 57 to 69 belong to releases 1.7 and 1.8, which mend fault C7 of
design review 6 (record ``withdrawn_release``). In the table, the rows of
each run come in the order release 1.7, then 1.8; overflow is that of
global routing, which detailed routing cleared, and the cell counts before
the ECO stage were not kept. Run 57 is the layout of both releases at the
code of commit 339fc36, and run 58 ``signoff run CONFIG --only
logic,layout,decks,timing`` on both layouts, 21 checks passing each. Run
59 is ``make r15_signoff SIGNOFF_ARGS=--record``: ``SIGNOFF PASS
krosnova_cnm-r15: 28 passed``, every own check passing but the hand-off
model check, whose model is 2.08 ps optimistic at ``scan_out[0]`` in shift
mode at SS against a limit of 2.0 ps. Run 60 is ``make grade_signoff
SIGNOFF_ARGS=--record``: ``SIGNOFF PASS krosnova_cnm_1250: 28 passed``,
goals 8 of 8, every own check passing. Run 61 is ``make release_case``:
the run ``release_apb_reset`` fails 48 of 65 trials on release 1.5's
sources without the mend at 941 and 800 ps. Run 62 tries the ``tool:``
row of the extra benches again, which stays. Run 63 is ``make
extra_gates``, 16 of 16 passing, and ``make r15_frozen_checks
grade_frozen_checks``, 8 of 8 each. Runs 64 and 67 are ``.ci/run`` in
fresh clones of commits 1eb3fad and 34ad1fa: ``CI PASS`` in 14 min 21 s
and 13 min 11 s. Runs 65 and 66 are ``signoff run CONFIG --release`` on
the builds of runs 59 and 60 at commit 1eb3fad: ``SIGNOFF PASS
krosnova_cnm-r15: 29 passed`` and ``SIGNOFF PASS krosnova_cnm_1250: 29
passed``, each record check passing. Run 68 is ``make signoff THREADS=4``
on a clean checkout of commit 34ad1fa: both sign-offs ``SIGNOFF PASS``
with 28 passed and record checks 19 of 19, both final layouts equal to
run 57's byte for byte, exit status 2 from release 1.7's hand-off model
check alone. Run 69 is ``signoff run
signoff/krosnova_cnm_eco2.toml --only equiv,rtl`` on release 1.3 rebuilt
from this tree, which left its ``tool:`` row as it was.

Runs 71 to 78 belong to release 1.7's hand-off models at the scan outputs
(record ``scan_out_enable``). Run 71 wrote release 1.7's models with the
sign-off's timer, which failed the model check in 23 of 48 and 32 of 60
rows. Run 72 is ``make r15_final r15_handoff r15_check_handoff_models``
with stage ``13_scan_out_enable`` at the code of commit 4c1975a: 16 enable
buffers beside the scan output gates, 0 router violations, and every
model row within 2.0 ps. Run 73 is ``signoff run
signoff/krosnova_cnm_r15.toml --record`` on it, ``SIGNOFF PASS
krosnova_cnm-r15: 28 passed``, and the own checks of ``make r15_signoff``,
all passing. Run 74 is ``make r15_frozen_checks extra_gates``, 8 of 8
and 16 of 16. Run 75 is ``.ci/run`` in a fresh clone of commit a075b36:
``CI PASS`` in 13 min 57 s. Run 76 is ``make signoff THREADS=4`` on a
clean checkout of commit a075b36: exit status 0, both sign-offs ``SIGNOFF
PASS`` with 28 passed and record checks 19 of 19, every own check passing,
both final DEFs equal to runs 72 and 57. Run 77 tries the ``tool:`` row of
the extra benches again, which stays. Run 78 is ``signoff run
signoff/krosnova_cnm_r15.toml --release`` on the build of run 73:
``SIGNOFF PASS krosnova_cnm-r15: 29 passed``, the record check passing.
