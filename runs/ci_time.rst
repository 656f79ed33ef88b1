CI time
=======

``make ci`` ran its eleven steps one after another. A rehearsal on a clean
clone of ``8c5a6f0`` (``.ci/run`` with an empty HOME) took 35:17 against an
aim of 30 minutes. Where the time went was read from the file times in its
build folder and from ``build/flow/logs/*.time``.

Where the time went
-------------------

Times are minutes and seconds, measured, each step from the end of the one
before it.

==================  ========  ========  ===========================================
step                time      ends at   spent on
==================  ========  ========  ===========================================
setup, model-tests  0:17      0:17      packages, 54 model tests
signoff-function    7:54      8:13      mutants 474 s on all 15 cores
test-checks         0:56      9:08      platform, synthesis 40 s, the bad inputs
flow                7:19      16:27     stages 5:09, GDS merge 1:38, checks
picture             0:29      16:56
check-release       0:33      17:29
signoff-early       6:44      24:13     six timing sessions 2:00, two audits 4:20
check-route         0:05      24:18
equivalence         2:26      26:45     4 threads
equivalence-layout  2:31      29:15     4 threads
own-checks          6:02      35:17     seven checks and their bad cases in turn
==================  ========  ========  ===========================================

The layout stages ran at 400 to 530% CPU on 8 threads (``4_cts.time``: 1:51
at 531%). Both sign-off runs took every core by default, but much of their
time runs on one core: the mutant group's two Yosys passes before
its proofs (about 4 minutes), and the slow-corner audit of each mode in the
early run, which signoff starts with one thread. Most steps wait on nothing
but the flow's own order:

- ``signoff-function`` and ``model-tests`` need only the sources.
- ``equivalence`` and ``test-checks`` need only the netlist.
- ``signoff-early`` needs only the placed DEF.
- ``picture``, ``check-route``, ``equivalence-layout`` and the own checks need
  only the final stage, and ``check-release`` the GDS.

So the only chain is synthesis, the layout stages, the GDS merge and the
release check, about 9 minutes of the 35.

The change
----------

``make ci`` now starts one make with ``-j 8`` on all eleven steps, so each
step starts when its inputs exist, and a result that two steps need is built
once. The sign-off runs are pinned to 5 cores (``signoff-function``) and 6
(``signoff-early``, one for each timing session). All other thread counts
stay as they were: 8 for the layout stages, 4 for synthesis, netlist timing
and equivalence, 3 for each own check. Every step, check, mutant and bench
run and every stage of the flow still runs. Each step's output is printed
whole when it ends, followed by ``ci: STEP passed at M:SS``, and the last
line counts the steps passed.

The rehearsal after the change
------------------------------

A rehearsal on a clean clone of ``df92fcc`` with 6 jobs, measured. The
machine was shared: a full layout from another clean checkout and a 4-thread
timing run went on at the same time, and the load average stayed between 19
and 26 on 15 cores. ``.ci/run`` took 14:52 at 795% CPU on average, about 118
core-minutes, so 15 cores cannot finish the work in under 8 minutes.

===================  =============  =============================================
step                 ends at        note
===================  =============  =============================================
model-tests          0:21
test-checks          1:12           synthesis ended at 1:03
equivalence          4:24
placement            2:14           floorplan check 2:56
final stage          9:44           CTS 3:20 and route 2:36 at 230 to 270% CPU
check-route          9:58
picture              10:26
signoff-early        12:33          failed, see below
equivalence-layout   12:32
own-checks           13:19
GDS merge            13:44          waited about 2 minutes for a job
check-release        not run        make stopped after the failure
signoff-function     14:52          mutants 882 s
===================  =============  =============================================

``signoff-early`` failed on its exceptions check::

    FAIL  exceptions   2 of 3 items passed, 604 s
            fail paths: 4 of 57 exceptions match no path in any mode: set_max_delay at
            constraints/shift.sdc:116, set_false_path at constraints/shift.sdc:117, set_max_delay at
            constraints/shift.sdc:132, set_false_path at constraints/shift.sdc:133

These four bound the core and register reset synchronisers' outputs into the
sample and core domains. Since ``7539b5b`` the reset bypass ends on kept
wires, and with ``scan_mode`` at 1 in the shift constraints case analysis
closes the synchroniser's term, so these paths no longer exist in shift mode.
The fault is in the constraints, not in the parallel run, and CI fails on it
until they change. Make then finished the running steps and started no new
one, so ``check-release`` was not run.

In that rehearsal the GDS merge waited for a job slot behind the own checks
that had started while its stamp was hashed, and the layout stages ran at
half their usual CPU share. The job count was raised from 6 to 8 after it,
which is not measured.

Expected times
--------------

Estimates for the CI machine with nothing else running, 8 jobs. The layout
stages are taken between their sequential times and the shared rehearsal's,
and ``signoff-function`` at 5 cores from the rehearsal's 14:44 under a load
about 1.5 times the cores.

===================  ===========  ===========
step                 before       expected
===================  ===========  ===========
synthesis ends       8:57         1:00
final stage ends     14:31        7:15
check-release        17:29        9:30
equivalence-layout   29:15        9:45
own-checks           35:17        9:45
signoff-early        24:13        9:00
signoff-function     8:13         10:00
whole run            35:17        11 (10 to 13)
===================  ===========  ===========

The "before" column is the measured end time of each step in the rehearsal
of ``8c5a6f0``. The expected column was written before a rehearsal with 8
jobs on an idle machine; the one below took 12:36.

Rehearsal on the release candidate
----------------------------------

A rehearsal of ``.ci/run`` on a clean clone of ``98576a0``, with an empty
HOME and a bare environment (only PATH and the kit's variables), on a machine
with no other run going, measured: all eleven steps passed and ``make ci``
took 12:36 (765 s with the package step).

===================  ===========
step                 passed at
===================  ===========
model-tests          0:10
test-checks          0:53
equivalence          3:16
check-route          7:11
picture              7:11
equivalence-layout   8:54
flow                 8:57
own-checks           9:10
check-release        9:31
signoff-early        9:39
signoff-function     12:36
===================  ===========

``signoff-function`` (lock, design, bench, mutants and coverage on 5 cores)
now sets the length of CI; the layout and its checks end by 9:40.

Release 1.1. A rehearsal of ``.ci/run`` on a clean clone of ``7e66bfb``
(the gated RTL and layout, before the fixed pins) with an empty HOME passed
all eleven steps in 15:16, the sign-off groups that need only the sources
last. The machine was shared with a partial sign-off run and a helper's
equivalence job. The later commits add the fixed pin table, the gate check
after sign-off, the release 1.0 equivalence target (outside CI) and
documents; no rehearsal was run on them.

The landing of ``2112b18`` ran ``.ci/run`` on a clean checkout and passed in
823 s (13:43). That is the figure the landing reported; its step times were
not read.

Release 1.2. CI now also builds the ECO: the rebuild of release 1.1 with the
check of its digests, the ECO stage, its final stage and GDS, the synthesis
of the patched RTL, and the comparison of the ECO's netlist with release
1.1's RTL (``equivalence-eco``). A first rehearsal on ``389a631`` passed
every step but ``equivalence-layout``, whose search with release 1.1's
synthesis hints had not ended after 20 minutes and was stopped. With the
patched RTL's hints (``0f2359b``), a rehearsal of ``.ci/run`` on a clean
clone of ``6dbf707`` with an empty HOME passed all twelve steps in 10:29,
while ``make signoff`` of the same commit ran its flow beside it:

===================  ===========
step                 passed at
===================  ===========
model-tests          0:07
test-checks          0:29
equivalence          1:52
signoff-early        5:22
check-route          7:26
picture              7:26
equivalence-layout   8:08
equivalence-eco      8:09
flow                 8:18
own-checks           8:27
check-release        8:53
signoff-function     10:29
===================  ===========

Release 1.3 adds the two-chain part to CI: its sign-off groups on sources,
its flow to GDS with the floorplan check, its early sign-off, route check,
release shapes, equivalence of the routed netlist and its own checks, seven
more steps. A rehearsal of ``.ci/run`` on a clean clone of ``f45c06b`` with
an empty HOME passed all 19 steps in 18:20. A whole sign-off run of the part
shared the machine for all of it, so the figure is high.

=======================  ===========
step                     passed at
=======================  ===========
model-tests              0:09
test-checks              0:44
equivalence              4:32
two-signoff-early        8:24
two-check-route          8:24
two-equivalence-layout   9:05
two-own-checks           9:16
two-flow                 9:58
two-check-release        10:25
signoff-early            12:29
two-signoff-function     13:16
picture                  15:53
check-route              15:53
equivalence-layout       16:43
equivalence-eco          16:48
own-checks               16:57
signoff-function         17:22
check-release            17:46
flow                     18:15
=======================  ===========

The part's hand-off views with their check (``two-views``) became a CI step
at ``7d7364c``. A rehearsal of ``.ci/run`` on a clean clone of ``c248d26``
with an empty HOME passed all 20 steps in 18:14, with run F8's whole
sign-off of the part sharing the machine for all of it.

=======================  ===========
step                     passed at
=======================  ===========
model-tests              0:08
test-checks              0:50
equivalence              4:00
two-signoff-early        7:26
two-check-route          7:26
two-equivalence-layout   8:04
two-own-checks           8:16
two-flow                 8:45
two-check-release        9:09
two-views                10:49
signoff-early            11:26
two-signoff-function     12:01
picture                  15:44
check-route              15:44
signoff-function         16:20
equivalence-eco          16:53
equivalence-layout       17:01
own-checks               17:05
check-release            17:55
flow                     18:14
=======================  ===========

CI on ``7b95aaa`` and the room on the disk
------------------------------------------

The project's CI on ``7b95aaa`` failed with exit code 2 after 878 s, with
12 of 20 steps passed. The part of its output on record ends with the
block's ``equivalence`` and ``signoff-function`` passing; the failing step's
own output is not in that part, so the cause was not read from it. The
machine's disk had 8.5 GB free before the rehearsal below, and the build
folder of a whole ``make ci`` grew to 9.6 GB in the rehearsal below, so the
likely cause is a full disk part-way through. That is a reasoned cause, not
one seen in CI's log.

Old build folders of earlier runs were removed (free space 82 GB after), and
a rehearsal of ``.ci/run`` on a clean clone of ``7b95aaa`` with an empty
HOME, alone on the machine, passed all 20 steps in 18:35:

=======================  ===========
step                     passed at
=======================  ===========
model-tests              0:08
test-checks              0:47
equivalence              4:02
two-signoff-early        7:41
two-check-route          7:41
two-equivalence-layout   8:25
two-own-checks           8:39
two-flow                 9:07
two-check-release        9:37
two-views                10:57
two-signoff-function     11:16
signoff-early            11:20
signoff-function         15:26
picture                  15:29
check-route              15:29
equivalence-eco          16:41
equivalence-layout       16:44
own-checks               17:09
check-release            18:14
flow                     18:35
=======================  ===========

``.ci/run`` now reads the free space of the checkout's file system with
``df`` before ``make ci`` and stops with a plain message below 14 GB
(``CI_NEED_GB`` sets another figure). Seen to fail: with ``CI_NEED_GB``
set to 100000 it printed ``ci: cannot run, 82 GB free in the checkout's file
system, and make ci needs 100000 GB`` and exited 1; with the default it went
on to the test command.

Two more rehearsals of ``.ci/run`` on clean clones with an empty HOME passed
all 20 steps, with the disk check passing first: on ``971f000`` in 19:33,
with ``make views`` and ``make two-views`` of the work tree beside it, and
on ``7c9d5e0`` in 18:52, alone on the machine. A fourth, on ``8db1b61``
(a comment in ``flow/views.mk`` changed since), passed all 20 in 12:13,
alone on the machine.

A rehearsal on ``2c50496``, after the document corrections and run F10,
passed all 20 steps in 11:51 (``make ci``; 11:57 for the whole of
``.ci/run``), alone on the machine.
A rehearsal on ``4807c54``, after the latency probe took the gaps plan from
the case generator, passed all 20 steps in 11:59, alone on the machine.
