PRBX interface
==============

PRBX receives the downlink fronthaul of four layers on one 128-bit stream and delivers each symbol to the
beamformer as 384-bit IQ on bf_clk, with every section's beam weights ahead of its first PRB. This note gives
what is seen at the ports and registers. Internal structure is in the PRBX plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - fh_tdata, fh_tkeep
     - in
     - 128, 16
     - core_clk
     - fronthaul beat and byte enables
   * - fh_tlast, fh_tvalid
     - in
     - 1
     - core_clk
     - last beat of a packet, beat valid (no tready)
   * - rsp_tdata, rsp_tkeep
     - out
     - 64, 8
     - core_clk
     - configuration response, tkeep always 8'hFF
   * - rsp_tlast, rsp_tvalid
     - out
     - 1
     - core_clk
     - tlast is 1 on every response beat
   * - rsp_tready
     - in
     - 1
     - core_clk
     - response back-pressure
   * - iq_tdata
     - out
     - 384
     - bf_clk
     - one expanded PRB: 24 values of 16 bits
   * - iq_tuser
     - out
     - 4
     - bf_clk
     - [1:0] layer, [2] opens a section, [3] zero-filled
   * - iq_tlast, iq_tvalid
     - out
     - 1
     - bf_clk
     - tlast on the last transfer of a symbol
   * - iq_tready
     - in
     - 1
     - bf_clk
     - beamformer ready for IQ
   * - bw_tdata
     - out
     - 256
     - bf_clk
     - one beam-weight vector, as written
   * - bw_tuser
     - out
     - 2
     - bf_clk
     - layer that the vector belongs to
   * - bw_tlast, bw_tvalid
     - out
     - 1
     - bf_clk
     - tlast is 1 on every vector
   * - bw_tready
     - in
     - 1
     - bf_clk
     - beamformer ready for weights
   * - sym_strobe
     - in
     - 1
     - bf_clk
     - symbol strobe: each rising edge sampled on bf_clk is one strobe
   * - core_clk, bf_clk, scan_clk
     - in
     - 1
     -
     - clocks (1.0625 GHz, 491.52 MHz, 100 MHz in shift only)
   * - core_rst_n, bf_rst_n
     - in
     - 1
     - asynchronous
     - active-low resets of the two domains
   * - test_mode, scan_en
     - in
     - 1
     - static, scan_clk
     - test mode and scan enable
   * - scan_in, scan_out
     - in, out
     - 16
     - scan_clk
     - scan chains (connected by the layout flow, scan_out is 0 in the RTL)

Every AXI4-Stream port follows the usual rules: a transfer happens in a cycle where tvalid and tready are both 1,
and once tvalid is 1 the data holds until the transfer. The fronthaul input has no tready, so every beat with
fh_tvalid = 1 is taken, and fh_tvalid can drop for any number of cycles inside and between packets.

Fronthaul stream
----------------

Byte k of a packet is carried in beat k / 16 on byte lane k mod 16, and lane j is fh_tdata[8j+7:8j]. Every beat
but the last has all 16 byte enables set. The last beat has fh_tlast = 1 and its enables set from lane 0 upward.
Each packet starts on a new beat with the eCPRI common header. Multi-byte fields of eCPRI and O-RAN headers are
big-endian, as in those standards.

.. list-table:: Header bytes common to all packets
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 0
     - eCPRI revision (bits 7:4), reserved, C bit
     - revision 1, C bit 0, bits 3:1 ignored
   * - 1
     - eCPRI message type
     - 0 for U-plane, 2 for C-plane and configuration
   * - 2-3
     - eCPRI payload size
     - number of bytes after byte 3
   * - 4-5
     - eAxC ID
     - 16'hFFFF is configuration, otherwise bits 1:0 give the layer and the rest are ignored
   * - 6-7
     - eCPRI sequence ID
     - ignored

A packet with another revision, C bit or message type, a payload size that does not match the packet's length, a
first beat that is not full, a last beat with no byte enables, or a field outside the ranges below is malformed. The
same checks apply to configuration packets, and a packet with eAxC ID 16'hFFFF and message type 0 is malformed. A
U-plane packet with no section, or one that ends before its last section has all its PRBs, is malformed at its last
beat. A C-plane packet with more records than its number of sections is malformed at the first extra record. A
malformed packet increments MALFORMED once. What the packet carried ahead of the fault (complete section records,
complete PRBs) is kept, and the rest is dropped. A payload size that does not match the length is found at the last
beat, so every complete record, PRB and command of the packet is kept. A packet that ends inside a PRB or a section
record loses that PRB or record.

C-plane, section type 1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 8
     - data direction (bit 7), payload version (6:4), filter index (3:0)
     - direction 1 (downlink), version 1
   * - 9
     - frame ID
     - ignored
   * - 10-11
     - subframe ID (15:12), slot ID (11:6), start symbol (5:0)
     - subframe 0 to 9, slot 0 or 1, start symbol 0 to 13
   * - 12
     - number of sections
     - the packet holds exactly this many 8-byte records
   * - 13
     - section type
     - 1
   * - 14, 15
     - compression header, reserved
     - ignored
   * - 16 + 8n, 3 bytes
     - section ID (23:12), rb (11), symInc (10), start PRB (9:0)
     - rb 0, symInc 0, start PRB 0 to 216
   * - 19 + 8n
     - PRB count
     - 0 means 217 minus the start PRB; start plus count at most 217
   * - 20 + 8n, 2 bytes
     - RE mask (15:4), symbol count (3:0)
     - RE mask ignored, count at least 1, start symbol plus count at most 14
   * - 22 + 8n, 2 bytes
     - ef (15), beam ID (14:0)
     - ef 0; bits 7:0 select one of the 256 weight vectors, higher bits are ignored

A record covers its layer, slot, the symbols from its start symbol for its symbol count, and the PRBs from its start
PRB for its PRB count. Throughout this note the slot is the 6-bit value {subframe ID, slot ID[1:0]}, and a position
is a slot and a symbol. Positions advance symbol 0 to 13, then slot ID 0 to 1, then subframe 0 to 9, then wrap.

The section table has SECTIONS entries. The block is built with SECTIONS = 48 (the parameter's range is 48 to 64
with the 64-word payload regfile), chosen at the first synthesis to bring the block nearest its planned size. The
derivative prbx96 has 96 (see Derivative prbx96).

A record is stored in the section table if the SYMBOL register is valid, its last symbol lies less than 28 positions
at or after the position in SYMBOL, and the table has a free entry. A record that fails the first two conditions
increments CPLANE_LATE, and one that finds the table full increments CPLANE_FULL. Records are stored in arrival
order. A stored record becomes visible to U-plane lookups no later than SECTIONS / 2 + 8 core_clk cycles after the
beat that completes it, counted to the beat that completes the U-plane section header. Each U-plane section header
that arrives in between can add one cycle. Before that the order of the record and a U-plane section that needs it
is free: the section is either delivered or counted in UPLANE_NO_MATCH. The entry is freed when the drain of the
record's last symbol ends.

Two records with the same layer, slot, section ID and an overlapping symbol range can both be stored. A lookup then
takes the one in the lowest-numbered entry. Entries are allocated lowest free number first.

U-plane
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 8
     - data direction (bit 7), payload version (6:4), filter index (3:0)
     - direction 1, version 1
   * - 9
     - frame ID
     - ignored
   * - 10-11
     - subframe ID (15:12), slot ID (11:6), symbol ID (5:0)
     - subframe 0 to 9, slot 0 or 1, symbol 0 to 13
   * - 12 onward
     - sections
     - one or more, each a 4-byte header followed by its PRBs
   * - header, 3 bytes
     - section ID (23:12), rb (11), symInc (10), start PRB (9:0)
     - rb 0, symInc 0, start PRB 0 to 216
   * - header, 1 byte
     - PRB count
     - 0 means 217 minus the start PRB; start plus count at most 217
   * - PRB, 28 bytes
     - byte 0: exponent in bits 3:0 (bits 7:4 ignored); bytes 1 to 27: 24 mantissas of 9 bits
     - mantissas in the order I0, Q0, I1, Q1 to Q11, as a big-endian bit stream (the first mantissa's
       bit 8 is bit 7 of byte 1)

A U-plane section is accepted when all of these hold, checked in this order, and the first that fails names the
counter that is incremented once for the section:

.. list-table::
   :header-rows: 1

   * - Condition
     - Counter
   * - SYMBOL is valid
     - UPLANE_UNALIGNED
   * - the section's position is the one in SYMBOL, or the one after it while no drain is running
     - UPLANE_WINDOW
   * - a stored record matches its layer, slot and section ID and includes its symbol
     - UPLANE_NO_MATCH
   * - its PRBs lie inside the record's PRB range, and its start PRB is not below the record's fill offset
     - UPLANE_RANGE

The fill offset of a record is the first PRB after the last U-plane section accepted for it in that symbol. It
starts at the record's start PRB, restarts there for every new symbol, and a U-plane section accepted for it moves
it to the section's start plus count. So a record can be delivered by several U-plane sections in increasing PRB
order, and PRBs of one record are never written twice in one symbol.

The PRBs of an accepted section are stored at their frequency index (start PRB plus their place in the section) in
the buffer of their layer and symbol. A PRB already stored at that index by another record is replaced. If a strobe
closes the section's symbol while its PRBs are still arriving, the rest of them are dropped without a count. A
SYMBOL write drops the U-plane sections in flight without a count, and C-plane records that complete in the same
cycle are counted in CPLANE_LATE. While the crossing is in reset (STATUS[1] = 1), U-plane sections are dropped
without a count and C-plane records are counted in CPLANE_LATE. The stream cannot stall, so every check above is
made at line rate, with section headers as close as every second beat.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet with eAxC ID 16'hFFFF and message type 2 carries configuration commands. Bytes 8 to 15 are ignored. From
byte 16 every beat holds one command, with its fields at these bit positions of the 128-bit beat:

.. list-table::
   :header-rows: 1

   * - Command
     - Bits 7:0
     - Bits 15:8
     - Bits 31:16
     - Bits 63:32
     - Beats after it
   * - register write
     - 8'h01
     - tag
     - register address
     - data
     - none
   * - register read
     - 8'h02
     - tag
     - register address
     - ignored
     - none
   * - weight write
     - 8'h03
     - tag
     - beam ID in bits 23:16
     - ignored
     - two: vector bits 127:0, then 255:128

Bits 127:64 of a command beat are ignored. A command beat with another opcode is skipped and answered with opcode
8'hFF. Commands take effect in the order they arrive. A command, a weight write included, takes effect within 8
core_clk cycles of its last beat. A configuration packet whose length is not a whole number of commands (16 bytes of
header and 16 or 48 bytes per command) is malformed, and its last, incomplete command is dropped.

Every command is answered by one 64-bit response beat, in command order:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - opcode with bit 7 set (8'h81, 8'h82, 8'h83), or 8'hFF for an unknown opcode
   * - 15:8
     - tag of the command
   * - 31:16
     - the command's bits 31:16 (the register address), also for an unknown opcode, or for a weight write the beam
       ID, zero-extended
   * - 63:32
     - read data for a register read, zero otherwise

Responses wait in a queue of eight. A response that finds the queue full is dropped and increments RSP_DROPPED. The
command itself still takes effect, except that from release 1.2.1 a counter read whose response is dropped does not
clear the counter (see Counters). A response reaches the queue at the third core_clk edge after the one that samples
its command's last beat. With rsp_tready held high the response of a command leaves within eight core_clk cycles of
the command's last beat.

A weight write replaces the 256-bit vector of its beam ID. It takes the weight table's port ahead of the reader,
so a drain can pause for a cycle, and the IQ output loses no throughput because the crossing FIFO is ahead of it.
The vector sent for a section is read when the reader reaches the section's first PRB in a drain. A write that
completes earlier is seen, and one that completes later is not. The cycle of that read is not visible at the ports,
so the order of a weight write and a drain that reads the same beam ID is free.

Registers
---------

Registers are 32 bits wide, at byte addresses. Reads of an undefined address return zero, and writes to it are
ignored. Counters are 16-bit and saturate at 16'hFFFF. An event is counted within 16 core_clk cycles of the beat
that completes the packet, section, record or command that causes it, and a dropped strobe within 1 bf_clk plus 6
core_clk cycles of the bf_clk edge that samples it. How counters are cleared depends on the release (see Counters).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 16'h0000
     - ID
     - read
     - 32'h5052_4258
   * - 16'h0004
     - SYMBOL
     - read, write
     - [3:0] symbol, [9:4] slot, undefined while [31] is 0, [31] valid (read only). The position that the next
       strobe drains.
   * - 16'h0008
     - STATUS
     - read
     - [0] a drain is running, [1] the crossing between the clocks is in reset
   * - 16'h0010
     - UPLANE_NO_MATCH
     - read, clear
     - U-plane sections with no matching record
   * - 16'h0014
     - UPLANE_RANGE
     - read, clear
     - U-plane sections outside their record's PRBs or below its fill offset
   * - 16'h0018
     - UPLANE_WINDOW
     - read, clear
     - U-plane sections for a position that is not open (late, early or in the half being drained)
   * - 16'h001C
     - UPLANE_UNALIGNED
     - read, clear
     - U-plane sections received while SYMBOL is invalid and the crossing is out of reset
   * - 16'h0020
     - CPLANE_FULL
     - read, clear
     - C-plane records dropped because the table had no free entry
   * - 16'h0024
     - CPLANE_LATE
     - read, clear
     - C-plane records whose last symbol has been drained or lies 28 positions or more ahead, or received while
       SYMBOL is invalid
   * - 16'h0028
     - MALFORMED
     - read, clear
     - malformed packets
   * - 16'h002C
     - RSP_DROPPED
     - read, clear
     - responses dropped because the response queue was full
   * - 16'h0030
     - STROBE_DROPPED
     - read, clear
     - strobes that arrived during a drain or while SYMBOL is invalid, except those lost at a reset of the crossing
       (see Resets)

A response that finds eight responses held is dropped, even if one leaves in that cycle.

A write to SYMBOL with a symbol above 13, a slot ID above 1 or a subframe above 9 leaves the register unchanged.
Any other write sets the position and marks it valid, and also empties the section table and clears every buffered
PRB. A drain that is running then continues and sends zero-filled PRBs for the rest of its symbol. SYMBOL becomes
invalid after a core reset and after every reset of the crossing, from either domain. A SYMBOL write during a
crossing reset is answered but not applied. A SYMBOL write that meets a strobe leaves either a drain of the old
position, zero-filled from the write on, with SYMBOL at the written value, or a drain of the written position with
SYMBOL one past it. Where SYMBOL was invalid before the write, the first outcome is instead a strobe counted in
STROBE_DROPPED.

Counters
~~~~~~~~

The nine counters from UPLANE_NO_MATCH to STROBE_DROPPED are cleared as follows:

.. list-table::
   :header-rows: 1

   * - Releases
     - Cleared by
     - Counter read in the cycle that it increments
   * - 1.0 to 1.2
     - a write of any value
     - either value can be returned
   * - 1.2.1 to 1.2.3, and prbx96
     - a write of any value, and a read whose response the queue takes
     - the value before the increment is returned

In every release a counter that is cleared and incremented in the same cycle keeps the increment.

From release 1.2.1, while software does not write a counter, every event that it counts is returned by exactly one
read response. The register block handles a read command in one core_clk cycle and returns the counter's value at
the start of that cycle. An increment in that cycle is not in the returned value and stays in the counter for the
next read. If the response queue takes the response, the counter is cleared in that cycle. If the response is
dropped because the queue is full, the counter is not cleared and goes on counting as if no read had come. That
cycle is not visible at the ports, so an event counted close to a read's command can be returned by that read or by
the next one, but never by both.

Software on releases 1.0 to 1.2 reads a counter and then writes it to clear it, and an event counted between the
two is lost. From release 1.2.1 it only reads.

Symbols and drains
------------------

Each strobe drains one symbol. A strobe that arrives while SYMBOL is valid and no drain is running starts a drain of
the position in SYMBOL and advances SYMBOL by one position. A strobe closes its symbol and advances SYMBOL within 1
bf_clk plus 5 core_clk cycles of the bf_clk edge that samples it. A strobe during a drain or while SYMBOL is invalid
is dropped and counted in STROBE_DROPPED, and SYMBOL keeps its value. Strobes must be at least two bf_clk cycles
apart (a low cycle between them).

Between drains the block accepts U-plane for the position in SYMBOL and the one after it. From a strobe until the end
of its drain the drained symbol's buffer half is closed, so only the position in SYMBOL (the symbol after the drained
one) is accepted. Late data for the drained symbol and early data for the one after SYMBOL are counted in
UPLANE_WINDOW.

A drain ends when its last PRB has entered the crossing, while up to 19 of its IQ transfers (16 in the crossing FIFO
and three in the registers between the FIFO and the port) still wait. From then STATUS[0] is 0, the position after
SYMBOL is open, the drain's entries are free and a strobe starts the next drain.

A drain sends 868 IQ transfers: PRB 0 to 216 in order, and for each PRB the layers 0 to 3 in order. A PRB that was
delivered is expanded, and one that was not is sent as zeros with iq_tuser[3] = 1. iq_tlast is 1 on the last
transfer (PRB 216, layer 3). A transfer opens a section (iq_tuser[2] = 1) when it is the layer's first delivered PRB
in this drain, or a delivered PRB whose record differs from that of the layer's previous delivered PRB in this drain.
A section that spans several symbols therefore opens once in each.

Every opening transfer of layer L is preceded by exactly one bw transfer with bw_tuser = L that carries the weight
vector of the record's beam ID. The vector replaces the weights that the beamformer holds for layer L. The block
offers it on bw only after the previous IQ transfer of layer L, of this drain or the one before, has been accepted,
and offers the opening IQ transfer only after the vector has been accepted. Both orders hold whatever iq_tready and
bw_tready do. With both ready inputs held high, the IQ transfers of a drain follow in consecutive bf_clk cycles, one
PRB a cycle.

Each value v of iq_tdata[16k+15:16k] is mantissa k of the PRB, a 9-bit two's complement number m, shifted left by the
exponent e: v = m * 2^e, saturated to the range -32768 to 32767.

Resets
------

Both resets are asserted and released asynchronously and act through a two-flop synchronizer in their own domain, so
a reset takes effect two to three cycles after its pin falls and ends two to three cycles after it rises. Each must
be held low for at least 4 cycles of its own clock, with both clocks running. At power-up, when the crossing's
handshake state is unknown, both resets must be asserted together and core_rst_n held for at least 16 core_clk
cycles. Either reset also resets the crossing
between the domains, and the crossing leaves reset only after both resets have ended and both sides have
acknowledged. STATUS[1] shows it. After a core reset of 12 core_clk cycles or more, as every power-up is, the
crossing stays in reset for 16 more core_clk cycles (so may it after one of more than 11, depending on the phase),
and after a bf reset for at least 8 more bf_clk cycles.

A core reset alone:

- empties the section table, clears every buffered PRB, marks SYMBOL invalid and clears every counter;
- empties the response queue, so rsp_tvalid falls no later than the fourth core_clk edge after core_rst_n falls and
  stays 0 until a new response;
- makes the parser discard everything up to and including the first beat with fh_tlast = 1 after the reset ends,
  because the stream has no start marker. A sender that resets the block therefore sends a short dummy packet first;
- resets the crossing: a running drain is abandoned, and both crossing FIFOs are emptied;
- keeps the weight table's contents, but a weight write whose last beat had not arrived is lost.

A bf reset alone:

- sets iq_tvalid and bw_tvalid to 0 for as long as it lasts;
- resets the crossing, and the core side then acts as for a SYMBOL write: a running drain is abandoned, the section
  table is emptied, every buffered PRB is cleared and SYMBOL becomes invalid, so SYMBOL must be written again before
  drains resume. Counters and the weight table are kept.

A reset that arrives in the few cycles after the crossing has left reset starts a new round trip, so one side can
leave the crossing reset for a few cycles in between. Both FIFOs are empty then and no transfer is offered.

During a reset of the crossing caused by the core side alone, an IQ or bw transfer whose tvalid is already 1 completes
its handshake, and no further transfer is offered until a new drain.

No port accepts a transfer while the logic behind it is in reset: fronthaul beats during a core reset are dropped,
and rsp_tready, iq_tready and bw_tready are ignored while their domain is in reset. The block accepts strobes again no
later than 24 bf_clk cycles after bf_rst_n rises, and 24 bf_clk plus 24 core_clk cycles after core_rst_n rises.
Strobes during a reset of the crossing, and until the block accepts strobes again after it, are lost without a count.

Test modes
----------

test_mode is 0 in functional operation. Each functional clock then reaches its domain through its clock controller
with every edge, whatever scan_en and scan_clk do. scan_en must still be 0, because it selects the scan input of
every flop.

With test_mode = 1 every flop is clocked by scan_clk alone while scan_en = 1 and shifts on 16 chains from scan_in[i]
to scan_out[i]. ASAP7 scan flops have only an inverted output, so a chain inverts its data at each flop. With
scan_en = 0 each clock controller passes exactly two full pulses of its functional clock per capture and no scan_clk
edge. test_mode is static and changes only while every clock is stopped.

The tester must keep to these rules in test mode:

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - scan_en changes only while scan_clk is low
     - scan_en switches each controller's output mux and gates scan_clk to its control flops
   * - scan_en has no glitch
     - it drives the scan enable of every flop and closes each pulse gate at once
   * - scan_en stays low for at least 15 ns in each capture
     - the second bf_clk pulse ends no later than 11.6 ns after its fall at SS
   * - scan_clk's first rise after scan_en rises comes at least 5 ns later
     - the shift timing budgets scan_en at half a scan_clk period
   * - both functional clocks run from scan_en's fall until the capture ends, and a stopped clock stops low
     - each controller counts its two pulses on its own clock, and a clock held high holds its control clock high
   * - every load puts 0 in the ten control flops
     - only the idle state 0 gives two pulses

The controllers sample scan_en's fall asynchronously. The first capture pulse leaves each clock pin no sooner than
3 source periods plus 150 ps after it, and no later than 4 periods plus 400 ps. After a capture each controller's five control flops hold 1, 1, 1, 0, 0
(synchronizer stages 1 and 2, capture_seen, pulse_enable[0] and pulse_enable[1]), so they unload with these values.

Derivative prbx96
-----------------

prbx96 is a second block for 96 sections per symbol. Everything in this note holds for it except:

.. list-table::
   :header-rows: 1

   * - Item
     - prbx (releases 1.2 to 1.2.3)
     - prbx96
   * - Cell name of the views
     - prbx
     - prbx96
   * - Section-table entries (SECTIONS)
     - 48
     - 96
   * - A stored record is visible to lookups within (SECTIONS / 2 + 8 core_clk cycles)
     - 32 cycles
     - 56 cycles
   * - Counters cleared by
     - a write (1.2); a write, and a read whose response the queue takes (1.2.1 to 1.2.3)
     - a write, and a read whose response the queue takes

Ports, widths, sides, clocks, modes, port budgets, packet formats, registers, the ID value and the reset behaviour
are the same. The 97th record stored at once is refused and counted in CPLANE_FULL, as the 49th is in prbx.
