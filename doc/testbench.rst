Engine testbench
================

The top-level testbench ``ceq_tb`` drives one ``ceq_engine`` at its ports and checks it against the reference model. It builds tone groups from random channels, QAM orders and noise, sends them on the bin stream, plays a DMA on the result stream with one of several ready patterns, and acts as the master of the register ring. Every result beat that the DMA takes is compared with the model's beat, and every frame that leaves the ring node is compared with a model of the register map. The module is in ``tb/ceq_tb.sv`` and its classes (random sources, group builder, expected beats) are in ``tb/ceq_tb_pkg.sv``.

Running the bench
-----------------

``tb/run.sh`` builds the bench with Verilator in ``build/bench/obj`` and runs the twelve runs of the table below one after another, each at the core period of 0.889 ns. For each run it prints the verdict, the processor time and any ``FIGURE`` line, and it ends with the number of runs that failed and the total processor time. It exits with 1 if any run failed. To run some runs alone, give their entries as arguments:

.. code-block:: text

   tb/run.sh "+test=ring" "+test=random +seed=7"

Each run writes its log to ``build/bench/`` (``test_ring.log``, ``test_random_seed_7.log``). A run passes when the last line that the bench prints is ``BENCH PASS``. A failing run prints what was wrong (the beat taken beside the model's beat, the configuration the group ran with, and the beats taken before it), and then a line that begins with ``BENCH FAIL`` and gives the run, the seed, the time and the core and ring cycle.

The sign-off bench runs the same twelve entries, which ``design.json`` lists under ``bench`` and ``plusargs``. The list in ``tb/run.sh`` must stay equal to that one.

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 20 80

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run, one of the twelve names below. An unknown name fails
   * - ``+seed=N``
     - Seed of the stimulus and timing sources, and of the ring clock's start phase against the core clock (default 1)
   * - ``+period_ns=P``
     - Core clock period in ns (default 0.889). The ring clock runs at 4.0 ns

Checks in every run
-------------------

Each result beat that the DMA takes is checked twice. It must equal the model's next beat of the same kind, and it must follow the interface rules on its own, so that a fault shared by the model and the RTL can still show. Where a ring reset may have cleared the registers before the core copied them, the model runs the group under both the written and the reset configuration, and the beats must match one of the two.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Where
     - What is checked
   * - Vector beats
     - Pass, subcarrier and symbol follow processing order. Each decision is the slice of the equalized symbol in the same beat. The change flags are set in pass 1 and agree with the previous pass's decisions after it. Unused bits are zero
   * - Estimate beats
     - Pass, subcarrier and half follow in order, and unused bits are zero
   * - Status beats
     - The pass number, the final flag against the stop rule with the group's pass limit and T, the symbol count, and the malformed flag. The change count equals the number of change flags in the pass's vector beats
   * - Order
     - A vector beat of pass p+1 for subcarrier k comes after the estimate beats of pass p for k. A status beat comes after its pass's last estimate beat. The final status beat is the group's last beat
   * - Result handshake
     - A beat that is offered is not changed or withdrawn before it is taken. ``m_res_tlast`` is set only on a status beat
   * - Bin handshake
     - Once the final status beat is offered, a group waiting at the port is taken within four cycles, whatever the DMA does
   * - Ring frames
     - A frame taken at one edge leaves at the next. A passed frame is unchanged but for its hop count. A served frame carries the register's value after a write. The node serves from the third edge after its reset
   * - Registers
     - After each group, ``STATUS`` and ``CHANGES`` are read once the status transfer has had time, and must show that group or a later one. The groups count is left unchecked after any reset but the first of each domain, because the interface does not say which reset clears it
   * - Resets
     - While a reset is asserted, ``s_bin_tready``, ``m_res_tvalid`` and ``ring_out_valid`` are 0. ``s_bin_tready`` stays low for four cycles after the core reset ends. No handshake output or offered beat is unknown after reset
   * - Watchdogs
     - A run fails after 400,000 core cycles (1,500,000 for ``resets``), or when nothing moves on either stream for 40,000 cycles while a group is loaded

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Run
     - What it checks
     - Processor time
   * - ``workload``
     - Four 64-symbol groups back to back (256, 64, 16 and 256-QAM), pass limit 8, ready random at 70%, light ring traffic. Prints ``FIGURE lane_cycles_per_vector`` and ``FIGURE beats_lost`` as the specification defines them (section Throughput), and fails over the specification's limit
     - 2.79 s
   * - ``ready_high``
     - Ready held at 1. Six groups of 64, 40, 61, 8, 23 and 64 symbols at random orders, each within its pass count times the rate bound of the interface description (section Throughput)
     - 1.02 s
   * - ``backpressure``
     - Bursty ready with long low stretches and rare waits of 300 cycles, with gaps on the bin stream. Then the final status beat held for 300 cycles while the next group loads, and a DMA that raises ready only after it sees valid. Then two phases: ``stop_stalls`` (passes that end under random and bursty ready with ``STOP`` set) and ``final_hold`` (the final status beat of a one-symbol group held for 200 cycles while the next group is taken whole behind it, a one-symbol group and one discarded at beat 3, and held for 1,500 cycles while a group with no ``s_bin_tlast`` by beat 1,087 is taken and its tail drained, each processed once ready returns)
     - 2.06 s
   * - ``qam``
     - A noise-free identity channel at 4-QAM with bins of 4,096 per level, and one with 4096-QAM beside 4-QAM at other slicer shifts, both ending after pass 2. Bins that saturate the equalizer. Raw ``STREAM`` writes with bits outside the fields and the values that act as others. Every order on random channels, at equal and unequal stream power
     - 0.79 s
   * - ``passes``
     - Pass limit 1, ``CONTROL`` written 0 and 15, and pass limit 8. Then three phases: ``threshold_passes`` (thresholds that end a 16-symbol group after each pass from 2 to 8), ``threshold_high`` (T of 4,096 and of 8,191 written as all ones end groups of 64 and 16 symbols after pass 2, and the pass limit 1 still ends one after pass 1) and ``threshold_issue`` (groups with changes before the last round of pass 2, 3 or 4 but no more than T, which the issue test of release 1.1 would have taken on). ``STATUS`` and ``CHANGES`` are read and checked after every group of the three phases
     - 7.08 s
   * - ``short``
     - Ready held at 1. Groups of 61, 1, 2, 3, 5, 30 and 61 symbols, each within the rate bound, which the solver sets for short groups
     - 0.70 s
   * - ``malformed``
     - ``s_bin_tlast`` in the middle of a symbol, among the equalizer beats, on the last equalizer beat, within and at the end of the first symbol, and missing past symbol 64, each followed by a good group. Then the phase ``early_discard``: groups discarded by ``s_bin_tlast`` on each of beats 0 to 8, which end before their configuration copy completes, and one discarded while the ring is in reset, whose copy completes after the release, all with the engine's assertions on
     - 1.13 s
   * - ``ring``
     - Frames of every kind at 60% and then at full rate while groups run, a configuration written during a group that takes effect at the next group, and all ones written across the address space. Then two phases: ``threshold_written`` (``THRESHOLD`` written to 8,191 during a group at T = 0 and back to 0 during the next, each taking effect only at the group after) and ``control_ones`` (all ones written to ``CONTROL`` leave ``THRESHOLD`` at 0, and three groups still end by a pass without change, between passes 3 and 7)
     - 3.44 s
   * - ``resets``
     - A start from random inputs with no reset, then each reset alone and both together in mid-traffic and in mid-stall with a beat waiting on a low ready, in every cycle around the configuration copy and in each of 30 cycles after a final status beat, each at the specification's minimum length. Then the phase ``threshold_reset``: the ring reset alone in the middle of a group at T = 4,096, which keeps its copy of T and ends after pass 2, ``THRESHOLD`` reads 0 after the reset, and the next group runs at T = 0
     - 7.26 s
   * - ``idle_wake``
     - Groups started 0 to 13 cycles after the last one ended, with ``s_bin_tready`` rising exactly at the third edge after ``s_bin_tvalid`` wakes the engine and falling while nothing is loaded. Then the final beat held from 20 to 200 cycles past the point where the engine would sleep
     - 0.54 s
   * - ``singular``
     - Groups of 1, 2 and 3 symbols, and of 3 and 16 symbols with every stream deciding the same symbol. Every subcarrier must be flagged singular and keep the preamble equalizer, and the group ends after pass 2
     - 0.16 s
   * - ``random +seed=7``
     - Five groups of 4 to 64 symbols with random ready patterns, gaps on the bin stream, orders, stream power, pass limits and ring traffic
     - 0.99 s

The processor times are those of the sign-off bench of ``ceq_engine`` in run 036 (Verilator 5.046, on a machine shared with the rest of two sign-offs), 27.95 s for all twelve (``rtl_simulation_s``) against the limit of 40 s for the twelve together, and 27.42 s at 800 ps. The twelve runs passed in the four-state simulator of the reset simulation (see ``tools/``) on release 1.5's RTL, and that was not repeated on release 1.6's.

The random start of ``resets`` turns the engine's own assertions off until the first reset. Before any reset the engine's state is arbitrary, and in a four-state simulator an assertion reads unknown values there and fails. From the first reset on, the assertions act in ``resets`` as in every other run.

Phases
------

The six runs that release 1.2 added for the change threshold are now phases at the end of ``passes``, ``ring`` and ``resets``, because the sign-off bench takes twelve runs at most. Before a phase starts, the bench waits until every group of the run so far has ended and its registers have been read. It then puts the DMA, bin source and ring traffic settings back to their defaults and starts the stimulus source again from the seed, so that the phase builds the same groups, finds the same thresholds and checks the same outcomes as it did as a run of its own. A run up to its first phase is unchanged, and its log up to the line ``phase NAME`` equals the log of the release 1.2 run of its name. ``workload`` still runs at T = 0, and gave ``lane_cycles_per_vector`` 16.024 with no beat lost.

.. list-table:: Runs of release 1.2 and where they run now
   :header-rows: 1
   :widths: 30 30 40

   * - Release 1.2 run
     - Run
     - Part of the run
   * - ``workload``
     - ``workload``
     - whole
   * - ``ready_high``
     - ``ready_high``
     - whole
   * - ``backpressure``
     - ``backpressure``
     - whole
   * - ``qam``
     - ``qam``
     - whole
   * - ``passes``
     - ``passes``
     - before the first phase
   * - ``short``
     - ``short``
     - whole
   * - ``malformed``
     - ``malformed``
     - whole
   * - ``ring``
     - ``ring``
     - before the first phase
   * - ``resets``
     - ``resets``
     - before the phase
   * - ``idle_wake``
     - ``idle_wake``
     - whole
   * - ``singular``
     - ``singular``
     - whole
   * - ``random +seed=7``
     - ``random +seed=7``
     - whole
   * - ``threshold_passes``
     - ``passes``
     - phase ``threshold_passes``
   * - ``threshold_high``
     - ``passes``
     - phase ``threshold_high``
   * - ``threshold_issue``
     - ``passes``
     - phase ``threshold_issue``
   * - ``threshold_written``
     - ``ring``
     - phase ``threshold_written``
   * - ``control_ones``
     - ``ring``
     - phase ``control_ones``
   * - ``threshold_reset``
     - ``resets``
     - phase ``threshold_reset``
   * - none, new in release 1.4
     - ``passes``
     - phases ``stop_passes``, ``stop_limits`` and ``stop_wait``
   * - none, new in release 1.4
     - ``ring``
     - phases ``stop_written`` and ``stop_ones``
   * - none, new in release 1.4
     - ``resets``
     - phase ``stop_reset``
   * - none, new in release 1.4
     - ``backpressure``
     - phase ``stop_stalls``

No-progress stop phases
-----------------------

Release 1.4 adds the register ``STOP`` at address 0x03 and its no-progress stop. Release 1.4 carried it as a patch to a copy of the sources, and since release 1.5 it is part of the RTL, the model, the testbench and the unit benches of the ring and the model, so ``tb/run.sh`` runs it. The bench keeps the twelve runs, and the rule's scenarios are further phases of four of them, each started by ``next_phase`` like the threshold phases.

In every run of the patched bench the register model holds ``STOP``, reads ``INFO`` as map version 3 and takes the group's copy of ``STOP`` with the rest of its configuration. A status beat's final flag is also checked against the rule: with ``STOP`` at 1, pass p (2 or later) must be final when its count is at least the count of the status beat before it. Background ring traffic still writes random data to 0x03, but with bit 0 kept at the register's value, so that the rule changes only where a phase sets it. Groups whose counts rise are found with the model at ``STOP`` 0 from the seed, as the threshold phases find theirs. Pass 1 counts every decision as changed, so pass 2 reaches the count of pass 1 only when it changes every decision. No random group does that, so the bench also sends one built for it: 4 symbols at 4-QAM with a slicer shift of 10, the same on every subcarrier, whose small preamble equalizer and bins make the solved equalizer saturate (counts 256, 256, 0 at ``STOP`` 0).

.. list-table:: Phases of release 1.4
   :header-rows: 1
   :widths: 16 18 66

   * - Run
     - Phase
     - What it checks
   * - ``passes``
     - ``stop_passes``
     - A 16-symbol group whose count first rises at pass 3 to 5 runs to release 1.3's end at ``STOP`` 0 and ends at the rise at ``STOP`` 1. A group whose count repeats the count before it also ends there. The built group runs three passes at ``STOP`` 0 and two at ``STOP`` 1. A group whose counts fall to the end runs the same passes at ``STOP`` 1
   * - ``passes``
     - ``stop_limits``
     - ``STOP`` 1 beside T above 0: T equal to the count of the pass before the rise ends the group there, and a T below every count leaves the end to the rise. Pass limits 1, 2 and 8 with ``STOP`` at 1, the limit of 8 on a group whose counts fall for all eight passes, and the limit of 2 on the built group
   * - ``passes``
     - ``stop_wait``
     - One 64-symbol group with ready held at 1 and a pass limit of 5, at ``STOP`` 0 and then at ``STOP`` 1. Prints what the wait costs, as below, and fails when a wait costs more than two rounds
   * - ``ring``
     - ``stop_written``
     - ``STOP`` written to 1 during a group at 0, and back to 0 (as ``FFFFFFFE``) during the next, each taking effect at the group after
   * - ``ring``
     - ``stop_ones``
     - All ones written to ``CONTROL`` and to ``THRESHOLD`` leave ``STOP`` at 0, and a group with a rise then runs past it. All ones written to ``STOP`` read back as 1 and end the next group at its rise
   * - ``resets``
     - ``stop_reset``
     - The ring reset alone in mid-group at ``STOP`` 1: the group keeps its copy and ends at its rise, ``STOP`` reads 0, and the next group runs past the rise. The core reset alone in mid-group: the group is dropped, ``STOP`` stays 1 and the next group ends at its rise. The ring reset in each of 13 cycles around the configuration copy with ``STOP`` at 1, on the built group: each group must run with every written value and ``STOP`` 1 or with every reset value, and both must be seen
   * - ``backpressure``
     - ``stop_stalls``
     - Groups at ``STOP`` 1 with ready random at 50% and gaps on the bin stream (a rise, falling counts and the built group), then a rise under bursty ready, so that passes end while the result stream stalls

The phase ``stop_wait`` measured the following, at three lanes. With ``STOP`` at 1 the sequencer issues no pass from pass 3 on before the pass ahead of it has been compared, and each such wait took two rounds.

.. code-block:: text

   wait cost: 5 passes of 64 symbols take 27345 cycles from first to last vector at STOP 0 and 27441 at STOP 1
   wait cost: 5469.0 and 5488.2 cycles a pass, so each of the 3 waits costs 32.0 cycles, 0.59% of a pass at STOP 0
   FIGURE stop_wait_cycles_per_pass 32.0

``workload`` keeps ``STOP`` at 0 and gave ``lane_cycles_per_vector`` 16.024 with no beat lost, as in release 1.3. Each run's log up to its first phase of release 1.4 equals the log of the release 1.3 bench on release 1.3's RTL. The only exception is ``ring``, whose final sweep of all ones now reaches ``STOP``. The next phase writes ``STOP`` back to 0, which moves its later lines by a few cycles, while every group keeps its passes, counts and beats.

.. list-table:: Processor time of the patched bench, one ``tb/run.sh`` run
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Release 1.3 bench on its RTL
     - Patched bench on the patched RTL
   * - ``workload``
     - 0.98 s
     - 0.98 s
   * - ``ready_high``
     - 0.71 s
     - 0.75 s
   * - ``backpressure``
     - 0.76 s
     - 2.58 s
   * - ``qam``
     - 0.38 s
     - 0.63 s
   * - ``passes``
     - 1.65 s
     - 3.24 s
   * - ``short``
     - 0.48 s
     - 0.76 s
   * - ``malformed``
     - 0.43 s
     - 0.42 s
   * - ``ring``
     - 1.27 s
     - 2.00 s
   * - ``resets``
     - 2.91 s
     - 4.36 s
   * - ``idle_wake``
     - 0.32 s
     - 0.47 s
   * - ``singular``
     - 0.07 s
     - 0.15 s
   * - ``random +seed=7``
     - 0.51 s
     - 0.60 s
   * - all twelve
     - 10.48 s
     - 16.94 s

Both columns were taken on a machine shared with other jobs, which explains the differences in the runs that the patch leaves unchanged. A second run of the patched bench under a heavier load took 20.75 s for the twelve (``resets`` 7.20 s). The watchdog of ``passes`` is raised to 800,000 core cycles for its longer phases.

Mutations
---------

``tests/bench_mutations/run.sh`` checks that the runs catch a set of hand-made faults in the RTL of the change threshold and its neighbours. Each case in ``tests/cases/bench_mutations/`` names a file, a text that must stand in it exactly once, the text that replaces it, the runs that must fail, and whether the ring unit bench must fail too. For each case the script copies ``rtl/``, ``model/``, ``tb/`` and ``tests/ring/`` to ``build/bench_mutations/NAME/``, applies the change, runs ``tb/run.sh`` there, and runs the ring unit bench where the case asks for it. It first runs both benches on an unchanged copy, which must pass. A case fails when its text does not stand exactly once, when no run catches it, or when a run that must fail passes. The script ends with ``N passed, N failed`` and writes ``build/bench_mutations/summary.txt``. Give case names (``M6 M9``) to run some alone. ``--selftest`` runs the cases of ``tests/cases/bench_mutations/selftest/`` (a text that stands twice, a reworded comment, and a run named that cannot see its fault), and passes only if all of them are reported.

The runs that must fail are those that failed in release 1.2, under their new names. The table gives release 1.2's record beside the result of ``tests/bench_mutations/run.sh`` on the sources of this release. A run stops at its first failure, so the phase named is the one in which each run failed. Release 1.2's results cover the top bench on M1 to M10 and the ring unit bench on M6, M8, M10, M11 and M12.

.. list-table:: Mutations, release 1.2 against the regrouped runs
   :header-rows: 1
   :widths: 7 25 26 26 16

   * - Case
     - Change
     - Release 1.2: runs that failed
     - Now: runs that fail (phase)
     - Ring unit bench items that fail, release 1.2 and now
   * - M1
     - The status beat's final flag ends a group only after a pass without change
     - ``threshold_passes``, ``threshold_high``, ``threshold_written``, ``threshold_reset``, ``threshold_issue``
     - ``passes`` (``threshold_passes``), ``ring`` (``threshold_written``), ``resets`` (``threshold_reset``)
     - not run
   * - M2
     - The issue test goes on to the next pass once any change is counted, as in release 1.1
     - as M1
     - as M1
     - not run
   * - M3
     - After a wait for the last comparisons, the group ends only when the last pass changed nothing
     - as M1
     - as M1
     - not run
   * - M4
     - The group outcome behind ``STATUS`` and ``CHANGES`` loads on release 1.1's final condition (design review, row 26)
     - as M1
     - as M1
     - not run
   * - M5
     - The issue test goes on when the running count equals T
     - ``workload``, ``ready_high``, ``qam``, ``short``, ``malformed``, ``resets``, ``singular``, ``threshold_passes``, ``control_ones``, ``threshold_issue``
     - ``workload``, ``ready_high``, ``qam``, ``passes`` (``threshold_passes``), ``short``, ``malformed``, ``ring`` (``control_ones``), ``resets``, ``singular``
     - not run
   * - M6
     - A write to ``CONTROL`` also sets T from its bits 16:4 (design review, row 29)
     - ``control_ones``
     - ``ring`` (``control_ones``)
     - 4 of 15, 4 of 15
   * - M7
     - The group's copy of T follows ``THRESHOLD`` during the group
     - ``threshold_written``, ``threshold_reset``
     - ``ring`` (``threshold_written``), ``resets`` (``threshold_reset``)
     - not run
   * - M8
     - The configuration snapshot carries T as 0
     - as M1
     - as M1
     - 5 of 15, 5 of 15
   * - M9
     - The decision store updates the running count in cycle 14, one cycle before the issue test, and the sequencer's assertion fires
     - all eighteen
     - all twelve, each before its first phase
     - not run
   * - M10
     - ``INFO`` gives register map version 1
     - ``workload``, ``ready_high``, ``backpressure``, ``qam``, ``short``, ``malformed``, ``ring``, ``resets``, ``random +seed=7`` and the six threshold runs
     - ``workload``, ``ready_high``, ``backpressure``, ``qam``, ``passes`` (``threshold_passes``), ``short``, ``malformed``, ``ring``, ``resets``, ``random +seed=7``
     - 4 of 15, 4 of 15
   * - M11
     - The response to a write of ``THRESHOLD`` carries the value before the write
     - top bench not run
     - ``passes`` (``threshold_passes``), ``ring`` (``threshold_written``), ``resets`` (``threshold_reset``)
     - 4 of 15, 4 of 15
   * - M12
     - ``THRESHOLD`` resets to 1
     - top bench not run
     - ``ready_high``, ``qam``, ``short``, ``malformed``, ``ring``, ``resets``, ``random +seed=7``
     - 4 of 15, 4 of 15

Every run that failed in release 1.2 fails again under its new name, in the phase that holds it, and no case passed its checks without a catch (``12 passed, 0 failed``, 19 minutes). M11 and M12 ask only for the ring unit bench, because release 1.2 did not run the top bench on them. The self-test reported all three of its planted cases.

Mutations of the no-progress stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases in ``tests/cases/bench_mutations_stop/`` mutate the stop rule of the RTL. ``--source`` gives the script the folder whose ``rtl/``, ``model/``, ``tb/`` and ``tests/ring/`` it copies (the checkout by default), ``--cases`` the folder of cases and ``--out`` the build folder. ``make bench-mutations`` runs both sets with their self-tests, or run the stop's alone from the checkout's root:

.. code-block:: text

   tests/bench_mutations/run.sh --selftest --cases tests/cases/bench_mutations_stop --out build/bench_mutations_stop
   tests/bench_mutations/run.sh --cases tests/cases/bench_mutations_stop --out build/bench_mutations_stop

In release 1.5 both sets apply to ``rtl/`` itself: the threshold cases M1, M2, M3, M5 and M10 and the self-test's reworded case take their context from the folded RTL with their meaning unchanged, and every case is caught (12 of 12 and 13 of 13, both self-tests passed, run on commit 5bd7fca).

The self-test holds a reworded comment and the no-progress comparison written the other way round, which changes nothing, and passes only if neither is reported as caught. The table gives the result on a copy of the patched sources, in which S1 to S6 and S7 to S12 ran as two calls side by side, each after its own check of the unchanged sources, and S12 ran once more alone. S12 first asked for ``resets`` to fail and was reported as uncaught. After the analysis below it asks for the ring unit bench instead. A run stops at its first failure, so the phase named is the one in which each run failed, and a run named without a phase failed before its first phase.

.. list-table:: Mutations of the no-progress stop
   :header-rows: 1
   :widths: 7 37 40 16

   * - Case
     - Change
     - Runs that fail (phase)
     - Ring unit bench items that fail
   * - S1
     - The no-progress flag takes only a count above the previous one, not an equal count
     - ``passes`` (``stop_passes``), ``ring`` (``stop_written``), ``resets`` (``stop_reset``), ``backpressure`` (``stop_stalls``)
     - not run
   * - S2
     - The previous pass's count is never loaded and stays at its reset value of 0
     - as S1
     - not run
   * - S3
     - With ``STOP`` set, the next pass is still issued before the pass ahead of it has been compared
     - as S1
     - not run
   * - S4
     - After the wait for the comparisons, the end test ignores the no-progress flag and the next pass is issued
     - as S1
     - not run
   * - S5
     - The status beat's final flag ignores the no-progress flag
     - as S1
     - not run
   * - S6
     - The status beat's final flag applies the threshold and the no-progress flag in pass 1 too
     - ``passes`` (``threshold_high``), ``ring`` (``threshold_written``), ``resets`` (``threshold_reset``), ``backpressure`` (``stop_stalls``)
     - not run
   * - S7
     - The no-progress flag opens the threshold with ``STOP`` at 0 too
     - ``passes`` (``threshold_passes``), ``ring`` (``stop_written``), ``resets``
     - not run
   * - S8
     - With ``STOP`` set, pass 1 also waits for its comparisons before pass 2 is issued, which changes only the timing
     - ``passes`` (``stop_wait``, 128 cycles added to 5 passes against at most 96)
     - not run
   * - S9
     - The response to a write of ``STOP`` carries the value before the write
     - ``passes`` (``stop_passes``), ``ring``, ``resets`` (``stop_reset``), ``backpressure`` (``stop_stalls``)
     - 4 of 15
   * - S10
     - A write to ``CONTROL`` also sets ``STOP`` from its bit 0
     - ``passes`` (``stop_limits``), ``ring``
     - 4 of 15
   * - S11
     - The core's copy of ``STOP`` follows the ring register during the group
     - ``ring`` (``stop_written``), ``resets`` (``stop_reset``)
     - not run
   * - S12
     - The ``STOP`` bit of the snapshot clears in a ring reset while the rest of the snapshot holds
     - none
     - 3 of 15
   * - S13
     - The core's copy of ``STOP`` follows the snapshot at every edge but the one that finishes a transfer
     - none
     - 4 of 15

All twelve cases passed their checks, and the self-test reported both of its planted cases. S12 is missed by the top testbench, although ``stop_reset`` sweeps the ring reset over the copy. The core takes the snapshot within three core cycles of the ring edge that loads it, which at the functional clocks is before the next ring edge, so no reset edge can clear the bit before the capture. The ring unit bench runs the crossing at other clock pairs and catches S12 at three of its four (only ``+ring_ps=4000 +core_ps=889`` passes), so the case asks for the ring unit bench alone. The mutations of the release 1.3 cases above (M1 to M12) were not run on the patched sources.

The sign-off mutant run on the patched sources of release 1.4 left mutant 18 alive, which inverts ``finish`` in the condition of the core's copy of ``STOP`` (``ceq_cdc_config.sv``, line 138). S13 is that mutant, and it ran alone after S1 to S12. Its copy follows the snapshot at every gated core edge except the edge that finishes a transfer. It therefore differs from the original copy only between a capture and the finish of the same transfer, and from a core reset to the next finish. The snapshot is taken only during a transfer, and ingest starts a transfer only at the first beat of a group. The engine takes a new group only once the final status beat of the current one has been placed in the result stage (interface description, section Bin stream), and that is where the sequencer ends its run. No transfer is therefore in progress while a group runs, and the sequencer reads the copy only while a group runs, so the mutant gives the same passes and beats as the original in every case that the ports can set up. A phase that writes ``STOP`` during a group and sends the next group behind it, as ``stop_written`` does, cannot kill it either, and no phase was added for it.

A one-off run of the twelve runs with a shadow of the mutant's copy beside the original found the two copies different in 262 core cycles, none of them while a group ran, and no transfer in progress in any of the 2,031,467 cycles in which a group ran. The shadow is not part of the bench. The ring unit bench drives the crossing at its own ports and reads the copy 8 core cycles after each core reset of its snapshot sweep. S13 gives 1 there, taken from the snapshot of the transfer before, at all four clock pairs. The case therefore asks for the ring unit bench alone, as S12 does. The twelve runs of the top testbench all pass on S13.

Sign-off figures
----------------

``signoff run signoff/ceq_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_tb -j 4`` on these twelve runs gave the following. The mutant draw and its verdicts are release 1.2's, and the three survivors are the mutants 91, 102 and 108 of the specification (section Surviving mutants).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Regrouped twelve runs
     - Release 1.2, run 016 (eighteen runs)
     - Release 1.2 at its release bars, run 018 (release 1.1's twelve runs)
   * - Bench
     - 16 of 16 items, ``rtl_simulation_s`` 13.0 s
     - passed
     - passed
   * - Lines covered
     - 99.03% (1,729 of 1,746)
     - 99.0%
     - 98.9%
   * - Branches covered
     - 97.24% (740 of 761)
     - 97.2%
     - 97.1%
   * - Mutants, all
     - 100% (30 of 30, 2 more proved equivalent)
     - 100%
     - 100%
   * - Mutants, control
     - 85% (17 of 20, 1 more proved equivalent)
     - 85%
     - 85%
   * - Survivors
     - 91, 102, 108
     - 91, 102, 108
     - 91, 102, 108

The 21 branches not reached are listed in ``build/signoff/function_tb/coverage/uncovered.txt``: six ``default`` items, five arms of the solver engines' issue tests and ten others in the sequencer, the ingest and the solver. They are the same 21 that release 1.2's eighteen runs left, so the twelve runs reach what the eighteen reached, and the threshold scenarios now count at a release.
