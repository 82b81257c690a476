Ancona-CEQ engine interface
===========================

The engine ``ceq_engine`` takes one tone group at a time on the bin stream, refines the channel over up to eight passes and returns equalized symbols, decisions, channel estimates and pass status on the result stream. The register ring sets the slicer of each stream, the pass limit and the change threshold, and reads back the outcome of the last group. This page gives everything that is visible at the ports and in the registers. The arithmetic behind each result is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.125 GHz in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously and released through a synchronizer
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 250 MHz in ``func``, 100 MHz in ``shift``, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low, asserted asynchronously and released through a synchronizer
   * - ``s_bin_tdata[127:0]``
     - in
     - core
     - Bin stream data, one 32-bit field for each antenna
   * - ``s_bin_tvalid``
     - in
     - core
     - Bin stream valid
   * - ``s_bin_tlast``
     - in
     - core
     - Last beat of a group
   * - ``s_bin_tready``
     - out
     - core
     - Bin stream ready, driven from a register and forced low while ``core_rst_n`` is low
   * - ``m_res_tdata[255:0]``
     - out
     - core
     - Result beat
   * - ``m_res_tuser[1:0]``
     - out
     - core
     - Beat kind: 0 vector, 1 estimate, 2 status
   * - ``m_res_tvalid``
     - out
     - core
     - Result valid, driven from a register and forced low while ``core_rst_n`` is low
   * - ``m_res_tlast``
     - out
     - core
     - Set on the status beat of the final pass of a group
   * - ``m_res_tready``
     - in
     - core
     - Result ready from the DMA
   * - ``ring_in_valid``
     - in
     - ring
     - A ring frame is present on ``ring_in_data``
   * - ``ring_in_data[47:0]``
     - in
     - ring
     - Incoming ring frame
   * - ``ring_out_valid``
     - out
     - ring
     - Outgoing frame valid, forced low while ``ring_rst_n`` is low
   * - ``ring_out_data[47:0]``
     - out
     - ring
     - Outgoing ring frame
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     -
     - Scan chain inputs, chain 15 on ``ring_clk``, chains 0 to 14 on ``core_clk``
   * - ``scan_out[15:0]``
     - out
     -
     - Scan chain outputs, driven low by the RTL. When the chains are stitched, each chain's last flop reaches its output through an AND gate with ``scan_en``, so the outputs stay low in functional operation

Both streams follow AXI4-Stream. A transfer takes place on a rising edge of ``core_clk`` at which valid and ready are both 1. The engine never makes ``m_res_tvalid`` depend on ``m_res_tready``, and never withdraws a beat or changes its content before it is taken.

Bin stream
----------

A group is 64 equalizer beats followed by 16 x N bin beats, with N from 1 to 64. Each beat carries four 32-bit fields, field ``a`` in bits ``[32a+31:32a]``.

.. list-table:: Bin stream beats
   :header-rows: 1
   :widths: 18 30 52

   * - Beats
     - Order
     - Field ``a`` holds
   * - 0 to 63
     - beat ``4k+r`` holds row ``r`` of subcarrier ``k``'s equalizer
     - coefficient ``w[r][a]``: I in bits 13:0, Q in bits 29:16, both two's complement with 12 fraction bits; bits 15:14 and 31:30 are ignored
   * - 64 onwards
     - beat ``64 + 16n + k`` holds symbol ``n`` of subcarrier ``k``
     - bin ``y[a]`` of antenna ``a``: I in bits 15:0, Q in bits 31:16, two's complement

Row ``r`` of the equalizer gives stream ``r``, so that stream ``r`` of a vector is ``x[r] = sum over a of w[r][a] y[a]``. ``s_bin_tlast`` is set on the last bin beat, which is beat ``64 + 16N - 1``.

The engine takes a new group only when no group is loaded. From a group's first beat to its last, including the discarded tail of a group that runs past 64 symbols, ``s_bin_tready`` stays 1. ``s_bin_tready`` falls after the last beat, and the engine becomes idle again once the group's final status beat has been placed in the result stage, even if that beat is still waiting at the port. While the engine is idle, ``s_bin_tready`` is 0 until ``s_bin_tvalid`` has been seen: it rises at the third rising edge of ``core_clk`` after ``s_bin_tvalid`` first reads 1 on an idle engine, so the source must hold its first beat, as AXI4-Stream requires.

Malformed groups
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``s_bin_tlast`` on beat ``64 + 16n - 1`` for some n from 1 to 64
     - A well-formed group of N = n symbols
   * - ``s_bin_tlast`` in the middle of a symbol, after at least one whole symbol
     - The group is cut to its whole symbols. The partial symbol is discarded and the status beats carry the ``malformed`` flag
   * - ``s_bin_tlast`` among the equalizer beats or within the first symbol
     - The group is discarded. The engine sends one status beat with pass 0, a change count of 0, N = 0, no singular flags, and the ``malformed`` flag and ``m_res_tlast`` set, and is then ready for the next group. ``STATUS`` shows 0 passes, N = 0, no singular flags and the malformed bit, and every ``CHANGES`` register reads 0
   * - No ``s_bin_tlast`` by beat ``64 + 16 x 64 - 1``
     - The group ends there with N = 64. Later beats are accepted and discarded up to and including the next beat with ``s_bin_tlast``, and the status beats carry the ``malformed`` flag

A group that is cut or discarded is reported only through the status beats and the ``STATUS`` register. No beat is refused because of a malformed group.

Result stream
-------------

Every pass sends one vector beat for each subcarrier-symbol vector, in processing order (subcarrier, then symbol), two estimate beats for each subcarrier when its solution is complete, and one status beat after the pass's last estimate beat. ``m_res_tlast`` is set on the status beat of the final pass.

Vector beats of one pass keep their order. The estimate beats of pass p come in subcarrier order. The status beat of pass p comes after every vector beat and every estimate beat of pass p, so the beat with ``m_res_tlast`` set is the last beat of its group. Estimate and status beats of pass p may come between vector beats of pass p+1. A vector beat of pass p+1 for subcarrier k never comes before the estimate beats of pass p for subcarrier k, and the vector beats of the next group never come before the final status beat of the current one. Nothing else about the interleaving is fixed.

.. list-table:: Vector beat, ``m_res_tuser = 0``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 127:0
     - Equalized symbol of stream ``s`` in bits ``[32s+31:32s]``: I in the low half, Q in the high half, 16-bit two's complement
   * - 175:128
     - Decision of stream ``s`` in bits ``[128+12s+11:128+12s]``: I index in the low 6 bits, Q index in the high 6 bits
   * - 179:176
     - Change flags, bit ``s`` set when stream ``s``'s decision differs from the previous pass's (always set in pass 1)
   * - 185:180
     - Symbol n
   * - 189:186
     - Subcarrier k
   * - 193:190
     - Pass, 1 to 8
   * - 255:194
     - Zero

A decision index ``i`` stands for the odd level ``2i - 63``. Stream ``s`` with ``b`` bits per axis uses only the levels from ``-(2^b - 1)`` to ``2^b - 1``.

.. list-table:: Estimate beat, ``m_res_tuser = 1``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 223:0
     - Channel estimate ``H[a][s]`` for antennas ``a = 2h`` and ``2h + 1`` (h is the half), entry ``j = 4(a - 2h) + s`` in bits ``[28j+27:28j]``: I mantissa in the low 14 bits, Q mantissa in the high 14 bits
   * - 227:224
     - Subcarrier k
   * - 231:228
     - Pass, 1 to 8
   * - 232
     - Half h, 0 for antennas 0 and 1
   * - 233
     - Singular: the equalizer of subcarrier k was kept from the previous pass
   * - 253:234
     - Exponent of stream ``s`` in bits ``[234+5s+4:234+5s]``, 5-bit two's complement. ``H[a][s]`` is its mantissa times ``2^exponent`` bins per decision level
   * - 255:254
     - Zero

.. list-table:: Status beat, ``m_res_tuser = 2``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 3:0
     - Pass, 1 to 8 (0 for a discarded group)
   * - 16:4
     - Change count: decisions of the pass that differ from the previous pass, counted per stream, 0 to 4,096
   * - 32:17
     - Singular flags, bit ``17+k`` for subcarrier k
   * - 33
     - Final: this pass ends the group (equal to ``m_res_tlast``)
   * - 34
     - Malformed group
   * - 41:35
     - Symbols in the group, N
   * - 255:42
     - Zero

Passes and the stop rule
~~~~~~~~~~~~~~~~~~~~~~~~

Pass 1 equalizes with the preamble equalizers. Pass p+1 equalizes subcarrier k with the equalizer that pass p computed for it, or with the one that pass p kept where subcarrier k was singular. Pass 1 counts every decision as changed.

The group ends after pass p when p equals the pass limit, or when p is at least 2 and the change count of pass p is at most the change threshold T (register ``THRESHOLD``). With T at 0, its reset value, a group ends after the first pass that changes no decision, which is the rule of releases 1.0 and 1.1. A pass changes at most 4,096 decisions (16 subcarriers, 64 symbols and 4 streams), so with T at 4,096 or more no group runs past pass 2.

With bit 0 of ``STOP`` set (register map version 3, release 1.4), a group also ends after pass p, for p at least 2, when the change count of pass p is at least that of pass p-1. This no-progress rule ends groups whose decisions near a slicer boundary flip back and forth, so that the count stops falling well above any useful T. It adds to the pass limit and to T: the group ends after the first pass that meets any of the three. The status beat's final bit, ``STATUS`` and ``CHANGES`` follow the same end. With ``STOP`` at 0, its reset value, the engine behaves exactly as in release 1.3.

Throughput
~~~~~~~~~~

With ``m_res_tready`` held at 1, a pass of 16 x N vectors takes at most the larger of ``16 x ceil(16N / LANES)`` and 16 x 160 cycles, plus one pipeline fill of two rounds (32 cycles). The second term applies because the solver accepts a subcarrier at most every 160 cycles. With ``LANES`` = 3, as built, the lane term reaches the solver's at N = 30, and from there the stated rate of one vector every 16 / LANES cycles holds. A pass for subcarrier k never starts before the previous pass's equalizer for subcarrier k is complete.

Below the pass limit, pass p+1 follows pass p without a gap when pass p has counted more than T changed decisions by the time its last round is issued (pass 1 always goes on). It then starts while the last vectors of pass p are still being compared, and pass p cannot end the group, because its count only grows. Otherwise the engine waits until the last vector of pass p has been compared, and then either starts pass p+1 or ends the group.

With ``STOP`` set, a running count cannot show that pass p will go on, since a count that is still rising may already be at least that of pass p-1. Pass 2 still follows pass 1 without a gap, and from pass 2 on the engine always waits until the last vector of pass p has been compared before it starts pass p+1. The section Release 1.4 of the specification gives what that wait costs a pass.

Stall
~~~~~

The engine holds its lanes, accumulator, solver, sequencer and bin fetch in any cycle that follows a cycle in which a result beat was offered and not taken (``m_res_tvalid`` = 1, ``m_res_tready`` = 0). The bin stream is not held by this stall: a bin beat is taken whenever ``s_bin_tready`` is 1. No result beat is lost or repeated under any pattern of ``m_res_tready``, including a DMA that raises ready only after it sees valid.

Register ring
-------------

The ring links the eight engines and a master in a loop on ``ring_clk``. Each node passes every frame on with one cycle of delay, so a frame on ``ring_in_*`` at one rising edge appears on ``ring_out_*`` at the next. A node does not store frames: one frame a cycle can pass through it indefinitely.

.. list-table:: Ring frame
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47
     - Response: set by the node that served the frame. A frame with this bit set is passed on unchanged
   * - 46
     - Write: 1 for a write, 0 for a read
   * - 45:42
     - Hop count. A request that arrives with a hop count of 0 is served by this node. Otherwise the node passes it on with the hop count decreased by 1
   * - 41:40
     - Zero
   * - 39:32
     - Register address
   * - 31:0
     - Write data, or read data in the response

A served frame keeps its hop count of 0, write bit and address, has the response bit set, and carries the register's value in bits 31:0 (for a write, the value after the write). An address that holds no register reads as 0 and ignores writes. A frame is served at the edge at which it is taken, so a read that follows a write to the same register in the next cycle sees the new value.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``INFO``
     - RO
     - 0x0003_00LL
     - bits 7:0 ``LANES``, bits 23:16 register map version: 3 in release 1.4, 2 in releases 1.2 and 1.3, 1 in releases 1.0 and 1.1
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0008
     - bits 3:0 pass limit. 0 acts as 1, and 9 to 15 act as 8. Bits 31:4 are ignored on write
   * - 0x02
     - ``THRESHOLD``
     - RW
     - 0
     - bits 12:0 change threshold T, 0 to 8,191. Bits 31:13 are ignored on write and read 0. Register map version 2 and later
   * - 0x03
     - ``STOP``
     - RW
     - 0
     - bit 0 enables the no-progress rule. Bits 31:1 are ignored on write and read 0. Register map version 3 only
   * - 0x04 + s
     - ``STREAM[s]``
     - RW
     - 0x0000_0001
     - For stream s from 0 to 3: bits 2:0 bits per axis b (QAM order 4^b), 0 acts as 1 and 7 as 6; bits 11:8 slicer shift q, 0 to 14, and 15 acts as 14
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - bits 3:0 passes of the last group, bits 10:4 its N, bit 11 malformed, bits 27:12 singular flags of its final pass, bits 31:28 statuses delivered, modulo 16 (a status that is replaced or abandoned is not counted)
   * - 0x10 + p
     - ``CHANGES[p]``
     - RO
     - 0
     - For p from 0 to 7: bits 12:0 change count of pass p+1 of the last group, 0 for a pass that did not run

Bits that a register's row does not list read 0. Register map version 1 holds no register at 0x02, and versions 1 and 2 none at 0x03, so there the address reads 0 and ignores writes. Software written for version 1 therefore leaves T at 0 whatever it writes to ``CONTROL``, and software written for versions 1 and 2 leaves the no-progress rule off whatever it writes to ``CONTROL`` and ``THRESHOLD``. Read ``INFO`` bits 23:16 to learn which map an engine has.

The slicer of stream s works in steps of ``2^q``: an equalized value ``x`` is given the odd level nearest ``x / 2^q``, limited to the stream's QAM order (the specification gives the exact rule). A preamble equalizer is expected to bring the constellation to that grid.

Configuration and status transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core uses one copy of ``CONTROL``, ``THRESHOLD``, ``STOP`` and the four ``STREAM`` registers for every pass of a group. It requests the copy from the ring domain by a four-phase handshake one cycle after it takes the group's first beat. The ring domain takes the copy at the third rising edge of ``ring_clk`` after the request, which is within four ``ring_clk`` cycles of that beat, or later while ``ring_rst_n`` is low or an earlier transfer is still running. The copy holds the register values from before that edge. A write served before that edge therefore acts on this group, and a write served at that edge or after it acts on the next group. The first pass does not start until the handshake completes, so a group that arrives while ``ring_rst_n`` is low waits for the ring reset to end.

When the final status beat of a group is taken at the port, the core sends the group's status and change counts to the ring domain by a second four-phase handshake. ``STATUS`` and all ``CHANGES`` registers change together, on one ``ring_clk`` edge. They show the group's status within four ``ring_clk`` cycles after its final status beat is taken, or later while the ring is in reset or the previous status is still being delivered. If a group ends before the previous group's status has been delivered, the later status is delivered after it, and any older one still waiting is replaced.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Minimum length while asserted
     - Effect
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 8 ``ring_clk`` cycles, both clocks running
     - The group in progress and every result beat not yet taken are dropped. ``s_bin_tready`` and ``m_res_tvalid`` fall at once. The ring registers keep their values. A status transfer in progress is abandoned, and a configuration transfer in progress completes in the ring domain without effect
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles and 32 ``core_clk`` cycles, both clocks running
     - The ring registers return to their reset values (``THRESHOLD`` and ``STOP`` to 0) and ``ring_out_valid`` falls at once. A frame in the node is dropped. The core goes on with its group, using the configuration that it copied at the group's start. A status transfer waits for the ring reset to end and then completes. So does a configuration transfer, unless the ring domain takes its copy at the first ``ring_clk`` edge after the assertion, in which case the copy holds the values from before the reset

A port can complete one last handshake at the first rising edge of its clock after its reset asserts, which comes less than one clock period after the assertion. The engine takes that transfer into the group or frame that the reset then drops. No handshake completes at any later edge, so a reset asserted one clock period or more before an edge completes none at that edge. After ``core_rst_n`` rises, the core is idle from the second rising edge of ``core_clk``, counted from the first edge that samples ``core_rst_n`` high. It first reads ``s_bin_tvalid`` at the third edge, so with ``s_bin_tvalid`` already 1, ``s_bin_tready`` rises at the sixth edge and the first beat is taken as described for an idle engine. After ``ring_rst_n`` rises, a frame on ``ring_in_*`` is served from the third rising edge of ``ring_clk``. A frame offered earlier is dropped.

The minimum lengths cover the two-flop reset synchronizers, the clock gates' latch cycle, the longest reset pipeline inside the core (the result skid and the port registers) and the other domain's handshake round trip of two synchronizers each way.
