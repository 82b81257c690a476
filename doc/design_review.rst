Design review
=============

The plan was reviewed against the requirements alone by working concrete cases through it: a full group in ordinary operation, the limits, errors, resets and mode changes, and the budgets recomputed from the kit's views. Only faults shown by a failing case were kept. The plan was then corrected, and the specification carries the corrections. A second reading of the corrected plan found cases 14 to 18. Each row names the bench run (``+test=NAME`` of the top testbench), unit bench or layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Rounds confined to one subcarrier: at five lanes a 64-symbol subcarrier takes 13 rounds, so lane_cycles_per_vector is 16.25 against 16.16 (16.5 at three and six lanes)
     - high
     - Vectors are numbered through the pass and a round may span two subcarriers, with two coefficient sets and two accumulator banks, so only the last round of a pass is padded
     - ``workload`` figure at the chosen LANES; ``short`` with 61 symbols
   * - 2
     - The scratch word holds one complex value, and one read port cannot feed 240 multiply-adds in 160 cycles
     - high
     - One value a word, 32 words a subcarrier in flight updated in place, the current factor, reciprocals and row in solver registers (about 100 reads a subcarrier)
     - Solver unit bench (initiation interval and latency); ``workload`` figure
   * - 3
     - Bit-serial square root and reciprocal make a subcarrier's chain about 480 cycles, more than two subcarriers in flight can hide
     - medium
     - Non-restoring iterations unrolled three or four to a stage, about 6 cycles each
     - Solver unit bench
   * - 4
     - The re-estimated equalizer comes out in decision levels: with an identity channel, bins of 4096 d and a slicer step of 4096, pass 2 slices every axis to 1 and runs to the pass limit
     - high
     - The solver scales row s of W by stream s's slicer step, and H is reported as 14-bit mantissas with exponents
     - ``qam`` (known channel, group ends after pass 2); model self-test
   * - 5
     - Synchronous resets behind closed clock gates: at power-up the root gate is closed and ``m_res_tvalid`` can come up 1 or X; a stall flag set at reset keeps the unit gates closed
     - high
     - Every gate is forced open while its domain's synchronized reset is asserted, and the stall flag is cleared by reset
     - Four-state reset simulation; ``resets`` from a random start state with ready low
   * - 6
     - The root gate freezes the port handshake flops: the first beat after idle is taken on the wake edge and every beat shifts; at sleep a waiting beat is taken twice
     - high
     - ``s_bin_tready`` and ``m_res_tvalid`` come from free-running flops, tready rises only after the first gated edge, and the root gate closes only after tready has fallen and the skid is empty
     - ``idle_wake``
   * - 7
     - A reset that falls 300 ps after an edge leaves ``s_bin_tready`` high at the next edge, so a beat is taken into a unit in reset
     - medium
     - ``s_bin_tready``, ``m_res_tvalid`` and ``ring_out_valid`` are ANDed with the raw reset beside the pin
     - ``resets`` (resets asserted between edges in mid-traffic)
   * - 8
     - Toggle handshakes lose their pairing when one domain resets alone, and a snapshot completes at once against a cleared acknowledge
     - medium
     - Four-phase level handshakes reset to 0 on both sides, completing only on the acknowledge rising, and minimum reset lengths that cover the round trip
     - ``resets`` (each reset alone in each cycle of a transfer); ring unit bench
   * - 9
     - A singular Gram matrix passes a "pivot not positive" test: truncation leaves a last pivot of a few LSB of either sign, and its reciprocal saturates H and W
     - high
     - A pivot below its diagonal entry times a fixed power of two marks the subcarrier singular in both factorizations, and groups of fewer than four symbols are singular by rule
     - ``singular``; ``short`` (1, 2 and 3 symbols)
   * - 10
     - A short group cannot keep the stated rate, because the solver needs about 160 cycles a subcarrier
     - none
     - The interface description states the short-group rate
     - ``short``
   * - 11
     - The stage budget left out the 5% derate on data paths: 750 ps of logic arrives 40 ps late at the slow corner
     - medium
     - About 705 ps of logic a stage
     - Placed timing at the slow corner (run records)
   * - 12
     - M6 and M8 both run horizontally, so an M8 mesh meets the M6 straps only where they happen to overlap
     - medium
     - M7 straps join M8 to M6 at every crossing
     - Sign-off grid and drop checks
   * - 13
     - The cell estimate left out about 8,000 hold, scan and clock-tree cells
     - low
     - The budget separates synthesis from layout, and the outline is sized from the scan netlist
     - Runs table (cells at synthesis, placement and routing)
   * - 14
     - A DMA that keeps tready low until it sees tvalid: with the stall taken from tready alone, the engine stops before any beat reaches the port and hangs
     - high
     - The stall flag is set from ``m_res_tvalid`` and not ``m_res_tready``
     - ``backpressure`` (ready waits for valid)
   * - 15
     - One exponent shared by all streams: with 4096-QAM on one stream and 4-QAM on another, the small diagonal entry of ``H^H H`` keeps 6 to 7 bits and the 4096-QAM equalizer moves by about a decision level
     - high
     - Each stream is scaled by a power of two chosen from its QAM order in the solver, undone in W, and H carries one exponent a stream
     - ``qam`` (4096-QAM beside 4-QAM)
   * - 16
     - Short groups: with N = 30 and four lanes the solver falls 640 cycles further behind each pass, and pass 4 reads pass 2's equalizer
     - high
     - A done flag per subcarrier, and the sequencer holds a round until every subcarrier in it was solved in the previous pass
     - ``short`` (30 symbols, several passes)
   * - 17
     - A result stall during loading: the ingest gates include the stall, so a bin beat accepted at the edge after the stall sets is lost
     - high
     - Ingest and the SRAM clocks for its writes are left out of the stall
     - ``backpressure`` (next group loading while result beats wait)
   * - 18
     - N smaller than LANES: with N = 1 and four lanes one round holds four subcarriers, but there are only two coefficient sets and two banks
     - high
     - A round ends at its subcarrier's last vector when N is smaller than LANES, and the other lanes are idle
     - ``short`` (1, 2 and 3 symbols)
