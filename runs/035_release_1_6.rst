Release 1.6: three mends of release 1.5 on a fourth base
=========================================================

Release 1.6 mends three faults of release 1.5 in the RTL and the constraints and is built from RTL as a new base by ``make final``, with the flow of release 1.5 unchanged. Its final DEF is 9e51deeb, built from the sources of commit 442a7ac (``rtl/``, ``constraints/``) at eight threads, and rebuilt to the same digest by the clean clones of runs 036 (1fb63e1) and 037 (b8a03e7).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - What ran, and the verdict
   * - 035
     - 442a7ac to e5eef9f, working tree
     - ``make final`` to DEF 9e51deeb, ``make final-checks``, ``make power-800``, ``make views``, ``make equivalence`` and the reset path check on the synthesized and final netlists: all passed. Then ``signoff run signoff/ceq_engine.toml -j 4 --record --only bench,size,layout,power,slack,constrained,exceptions,sdc,crossings,equiv,gatesim`` and ``signoff run signoff/ceq_engine_1250.toml -j 3 --record --only bench,size,layout,power,slack,constrained,exceptions,sdc`` side by side: every group passed but bench, where the run ``resets`` failed (the bench's search for the configuration copy, below) and stood open under the lock's pending row. After e5eef9f, ``--record --only bench`` of ``ceq_engine_1250`` passed, 12 of 12 runs. The block's run ended in 92 minutes with bench and gatesim open (the run ``resets`` at RTL and on both netlists from all four starts) and its figures written to ``runs/signoff.csv`` (b8a03e7). Its other gate-level runs passed, the phase ``final_hold`` among them
   * - 036
     - 1fb63e1, clean clone
     - ``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release``: DEF 9e51deeb rebuilt, every own check and view check of both grades passed, **SIGNOFF PASS** for ``ceq_engine_1250`` (29 groups, record 18 of 18), and for ``ceq_engine`` every group passed but the record (17 of 18), since that commit still held release 1.5's record of ``ceq_engine``. ``make`` ended with an error for that item alone. 157 minutes. Run 035's block run was still in its gate-level runs for the first 45 minutes, and a CI dry run of b8a03e7 (``HOME= CI=true bash .ci/run``, passed in 17.6 minutes) ran beside it for 18 minutes
   * - 037
     - b8a03e7, clean clone
     - ``make signoff-block THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``, alone: **SIGNOFF PASS** for ``ceq_engine``, 29 groups, record 18 of 18, nothing open, and ``make`` ended with success. DEF 9e51deeb rebuilt, every own check and view check passed. 84 minutes, at most 24.5 GB for the one sign-off

Faults and mends
----------------

**A group taken behind a held final status beat was dropped.** The result stall closes the sequencer's gate from the edge after a beat waits at the port, while ingest runs on. The sequencer entered ``ENDED`` as the final status beat was placed and stayed there with ``group_end`` high through the stall. Ingest left ``LOADED`` on it, took the next group, and read the same level again at that group's last beat (``LOADED``, ``DRAIN`` and the ``ended`` flag), so the group went back to idle unseen. Each group now takes a one-bit tag when ingest arms it, the sequencer returns the tag of the group it took with ``group_end``, and ingest ends only a group whose tag matches. The sequencer leaves ``ENDED`` once ingest no longer holds the ended group. The other levels that units running through the stall read from stalled units were read as well: the result stage takes a beat only on an unstalled cycle, and the arbiter, the bin buffers, the scratch and the crossing's request are qualified by the units' gate enables, so ``group_end`` was the only one.

**The assertion on the copy of STOP failed on legal input.** A group discarded within its first nine beats, or while the ring was in reset, ended and closed the root gate before its configuration transfer finished, so the copy of ``STOP`` behind the root gate missed the transfer. The crossing now reports a transfer that is requested or under way, and the root gate stays open for it. The assertion is unchanged and holds.

**A reset asserted shortly before an edge let a port complete a handshake that the logic dropped.** The synchronizers cleared their outputs at once, so the logic took the reset at the first edge, while the pin gates needed the period less the port's budget to close the ports. Each synchronizer now clears its first stage at once and registers its output, so the logic takes the reset one edge later. OpenSTA counts an output's external delay within a ``set_max_delay`` to that port, so the existing bounds already gave each gated output the period less its budget (on release 1.5's netlist at 889 ps: ``core_rst_n`` to ``s_bin_tready`` 95.1 ps against a required 489.0 ps). The constraint comments now say so. With the later reset the ring unit bench's status resets failed at two of its four clock settings: a status update made at the first ``ring_clk`` edge after a ring reset asserted was cleared by that reset, and the core had already seen the acknowledge. The status crossing now acknowledges one edge after its update.

Tests that fail before the mend
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Release 1.5 (2c50ba2, before the mend)
     - Release 1.6
   * - Bench phase ``final_hold`` (run ``backpressure``)
     - fails: watchdog, no beat of group 12 (the one-symbol group behind the held beat) for 40,000 cycles
     - passes, 1,926 bin beats taken while a result beat waited in the run
   * - Bench phase ``early_discard`` (run ``malformed``)
     - fails: the assertion in ``ceq_engine`` at the group discarded at beat 0
     - passes, nine early discards and one during a ring reset
   * - Reset path check on the synthesized netlist at 800 ps
     - fails: ``core_rst_n`` reaches 922 register inputs and ``ring_rst_n`` 189 outside their synchronizers
     - passes: one clear pin and the registered stage each, gated outputs 253.1 to 2,110.2 ps within their bounds (final netlist)

The phase failed at its first group on release 1.5, so its ring-reset case was also run alone: in an export of 2c50ba2 with the nine early discards taken out of the phase, the assertion fails at 62,518 ns, after the group discarded while the ring was in reset (a probe outside the repository, not committed).

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5 (7f628850)
     - Release 1.6 (9e51deeb)
   * - Synthesized cells, cell area (sign-off)
     - 75,734, 12,963.8 um2
     - 75,283, 12,900.2 um2
   * - Utilization at the floorplan
     - 54.2%
     - 54.1%
   * - Setup at SS and hold at FF after the routed repair, flow, 800 ps
     - +42.4 ps, +13.3 ps
     - +42.3 ps, +13.2 ps
   * - Core insertion at SS, skew at SS, TT and FF (own check)
     - 378.2 ps, 26.3, 20.2, 20.7 ps
     - 349.7 ps, 26.2, 24.6, 24.9 ps
   * - Ring insertion and skew at SS (own check)
     - 188.6 ps, 10.5 ps
     - 192.2 ps, 4.3 ps
   * - SLVT share of the final cells (own check)
     - 14.0%
     - 15.5%
   * - Idle standard-cell power at 889 ps, TT (own check)
     - 0.691 mW, 2.00%
     - 0.771 mW, 2.26%
   * - Scan chains
     - 1,052 or 1,053 and 299, 16,081 flops
     - 1,052 or 1,053 and 301, 16,086 flops

The release 1.5 figures of the own checks were taken again on a rebuild of its layout (same DEF digest), with the checks of this commit. The idle power rose by 0.080 mW. Per instance at the idle activity, the core clock buffers above the root gate draw 53.2 uW more and the leaf buffers 13.5 uW more, where the tree builder made a larger free-running part for the new netlist, and the same tree is 28.5 ps faster to the registers. Nothing of the mends switches at idle.

Sign-off
--------

Run 036 ran both grades side by side. Every own check passed in the clone: floorplan 61 of 61, clocks at SS, TT and FF, scan shift, four-state reset, the reset paths and the SLVT share, and the idle power at each grade's period. The view checks of both grades passed, and no content stamp was made twice, so the race of run 034 did not recur (544f83d). ``ceq_engine_1250`` passed at the release bars, 29 groups, and ``ceq_engine`` failed only its record:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 754, recorded as 762 (within 0.02)
   SIGNOFF FAIL ceq_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ceq_engine_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone was made of 1fb63e1, which held the 1,250 MHz grade's new record but still release 1.5's record of ``ceq_engine``, since run 035's block run was still in its gate-level runs. b8a03e7 committed that record, and run 037 signed off ``ceq_engine`` again from a clean clone of it.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ceq_engine``, 889 ps (run 037)
     - ``ceq_engine_1250``, 800 ps (run 036)
   * - Setup at SS, hold at FF, shift setup at SS
     - +133.92, +10.78, +6,237.2 ps
     - +44.92, +10.78, +6,237.2 ps
   * - Clock spread and clock-path slew
     - 27.6 ps, 26.6 ps
     - 27.6 ps, 26.6 ps
   * - Static drop, VDD and VSS
     - 1.71%, 1.66%
     - 1.74%, 1.69%
   * - Workload power at TT (SRAMs, clock tree)
     - 55.47 mW (24.77, 10.37)
     - 59.30 mW (24.77, 11.51)
   * - Bench, ``rtl_simulation_s`` of the twelve runs (limit 40 s)
     - 16.024, no beat lost, 23.87 s
     - 16.024, no beat lost, 27.4 s
   * - Coverage, mutants
     - 99.04%, 97.44%; 96.7%, 85%
     - the same
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The DRC deck judged 88 of the 437 windows in run 036, the same draw for both grades (``make drc-windows``), and 349 were not judged on this layout: 121 over macros, 63 in channels and 165 among cells. The peak memory of one sign-off, summed over its processes and sampled every 10 s, was 20.7 GB in run 036, and the machine's 37.2 GB, of which 5.3 GB was run 035's gate-level simulation.

What failed or was not checked
------------------------------

- The bench's search for the configuration copy in ``resets`` swept ring resets every 12 cycles down to cycle 11 of the load. With the ring domain taking its reset one ``ring_clk`` edge later, the boundary moved from beyond cycle 11 to cycle 6, the sweep found none, and the phase ``stop_reset`` failed (run 035). The sweep now reaches cycle 0 and steps up to the boundary (e5eef9f).
- ``make proofs`` failed its self-test on the new RTL: the survivors' patches applied with fuzz and left backup files, which the cone selection read as changes outside the cones. With the patches applied without backups (8453646), the self-test passed and the three surviving control mutants were proved on their cones again.
- The window in which a port can complete its last handshake is covered by a timing bound and the reset path check, not by a gate-level simulation with delays.
- The registered stage samples the reset's asynchronous assertion. A reset that falls within that flop's setup window can reach the logic one edge later, when the ports are already closed. This is argued from the structure, not simulated.
- The gate-level runs of run 035 used the bench from before e5eef9f, so their ``resets`` runs are not evidence. Run 036 ran every gate-level run with the current bench.
- The interface's bound on a solver-bound pass is given as a formula. Its figures of 2,576 and 2,592 cycles were not confirmed.
