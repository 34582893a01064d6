GLDPC decoder specification
===========================

The decoder corrects frames of a generalized LDPC code whose components are
shortened Reed-Solomon codes. One frame of 2,304 byte symbols leaves the decoder
every 900 core cycles at 1.1 GHz. Four check processors decode the 32 components
of a frame, a symbol store holds two frames in 16 SRAM banks, and the top
schedules the iterations and owns the ports. The block is hardened in three
levels: ``gldpc_decoder`` (the top), ``check_proc`` (placed four times) and
``symbol_store``.

The ports and registers are specified in the GLDPC decoder interface. This
document covers the code, the data layout, the decoding rules, the schedule, the
partition interfaces, the clocks and resets, and the floorplan.

Code
----

- GF(2^8) uses the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11d) and
  alpha = 0x02.
- Every component is RS(255,247) shortened to 144 symbols. The generator has
  the roots alpha^1 to alpha^8, so a component corrects e errors and f erasures
  when 2e + f <= 8.
- Position p (0 to 143) of a component has the locator X = alpha^p, and the
  syndromes are S_j = sum over p of y_p alpha^(j p) for j = 1 to 8.
- A symbol is an 8-bit value and a 4-bit reliability, 0 the least reliable and
  15 the most.

The frame is a 16 x 16 array of intersections, each of nine symbols. Symbol q
(0 to 8) of intersection (r, c) is position 9c + q of row component r and
position 9r + q of column component c. Row components are numbered 0 to 15 and
column components 0 to 15.

Systematic layout
~~~~~~~~~~~~~~~~~

The 32 x 8 component checks have rank 248, because for every j the sum over r
of alpha^(9jr) times row syndrome S_j(r) equals the sum over c of alpha^(9jc)
times column syndrome S_j(c). The frame therefore holds 2,056 free symbols:
2,048 sector bytes and 8 symbols fixed at zero.

=============================  ============================  =======
Symbols (r, c, q)              Role                          Count
=============================  ============================  =======
r < 15, c = 15, q < 8          row parity                    120
r = 15, q < 8                  column parity (c = 15 both)   128
r = 15, c >= 8, q = 8          fixed zero                    8
all others                     sector data                   2,048
=============================  ============================  =======

The encoder in the reference model solves for the 248 parity symbols by
Gaussian elimination over GF(2^8). The solution is unique: rows 0 to 14 fix
their parity at positions 135 to 142, columns 0 to 14 then fix theirs, and
row 15 fixes intersection (15, 15). Column 15 then holds by the rank relation.

Sector byte order is row-major. Row r < 15 carries 136 bytes: positions 0 to
134 and then 143. Row 15 carries 8 bytes, at positions 9c + 8 for c = 0 to 7.
That is 17 output beats for each of rows 0 to 14 and one beat for row 15, 256
beats in all.

Symbol store layout
-------------------

- A pair is two symbols of one intersection: pair k (0 to 4) holds symbols
  q = 2k and 2k + 1. Pair 4 holds q = 8 and a pad symbol whose value and
  reliability are 0.
- A pair is 24 bits: value of the even symbol in [7:0], value of the odd symbol
  in [15:8], reliability of the even symbol in [19:16] and of the odd symbol in
  [23:20].
- Intersection (r, c) lives in bank (r + c) mod 16 at words 5r to 5r + 4 (pair
  k at word 5r + k). A bank holds 80 words of a frame, and a row read or a
  column read touches every bank exactly once per intersection.
- A bank word carries frame slot 0 in bits [23:0] and slot 1 in bits [55:32].
  Bits [31:24] and [63:56] are never written and never read.
- Loads write a whole slot half with the write mask. Corrections write only the
  value byte of the corrected symbol ([7:0] or [15:8] of the pair), so a
  corrected symbol keeps its reliability.

The pad of every intersection is recognized by its place (pair 4, odd symbol)
and travels inside the check processor with a pad flag. A flagged slot is never
an erasure candidate, never counts as a Chien root and is never corrected.

Decoding rules
--------------

A component is decoded from its 144 received symbols as follows. The reference
model (``model/``) implements exactly these rules.

1. Syndromes S_1 to S_8 over the 144 symbols. The component is *clean* when
   all eight are zero.
2. Erasure marking. When erasures are enabled (CTRL.ERASE), the candidates are
   the non-pad symbols whose reliability is at most CTRL.THRESHOLD. The
   erasures are the candidates with the four smallest keys (reliability,
   position), so ties go to the lower position. f is their number (0 to 4).
3. Key equation. Berlekamp-Massey with erasures: Lambda = B = the erasure
   locator (product of 1 + X_i x over the erasures) and L = f. Then for
   r = f + 1 to 8, Delta = sum over i = 0 to L of Lambda_i S_(r-i) (terms
   with r - i < 1 are zero). If Delta is zero, B = xB. Otherwise, if
   2L <= r + f - 1, then (Lambda, B, L) = (Lambda - Delta x B,
   Lambda / Delta, r + f - L), else Lambda = Lambda - Delta x B and B = xB.
   The hardware uses the inversionless form, whose Lambda differs only by a
   non-zero factor.
4. Evaluator. Omega(x) = S(x) Lambda(x) mod x^8, with S(x) = S_1 + S_2 x + ...
   + S_8 x^7.
5. Chien search over the 144 non-pad positions: p is a root when
   Lambda(alpha^-p) = 0. The magnitude at a root is
   Y = Omega(alpha^-p) / Lambda'(alpha^-p).
6. The component *fails* when 2L - f > 8, or when the number of roots is not
   L. Otherwise it *succeeds*.
7. A correction is a root with Y != 0. Its new value is the old value XOR Y.
   A successful component writes all its corrections, at most six. A failed
   component writes none. Erasures that need no change are not corrections.
8. Status: fail, clean, the number of corrections (0 to 6; 0 when failed),
   and strong: the component passed rule 6 and one of its corrections was
   read with reliability 15.

The strong flag is what the error-floor qualification counts before the guard
is switched on, and it keeps the reliability path of every correction in
revision A's netlist. Revision B adds the miscorrection guard to rule 6: a
strong component fails. Its corrections are then dropped, its count is 0, and
its strong flag stays set.

The decoder follows the time-domain errors-and-erasures decoder of Hsu,
Shao and Deutsch, The Design Plan of a VLSI Single Chip (255, 223)
Reed-Solomon Decoder, section II (The Decoding Procedure), with decoding
failure detected rather than miscorrected. The parallel syndrome and Chien
units, and Forney's magnitude from the odd part of the locator, follow Choi,
Ahn and Lee, High-Throughput Low-Complexity Four-Parallel Reed-Solomon
Decoder Architecture for High-Rate WPAN Systems, sections 3.1 and 3.3, widened
here to eight symbols a cycle in a read order that is not the position order.

The clean flag is reported whatever the other rules give. A clean component
always succeeds with no corrections, because Omega is then zero.

Frame decoding
~~~~~~~~~~~~~~

- A frame is decoded in half-iterations. Odd half-iterations (1, 3, 5) decode
  the 16 rows and even ones (2, 4, 6) the 16 columns, so a frame takes at most
  three iterations.
- Every component of a half-iteration reads the frame as the previous
  half-iteration left it, with all its corrections landed.
- A frame *passes* at the end of half-iteration h >= 2 when all 16 components
  of h were clean and all 16 components of h - 1 succeeded. Every component of
  the frame is then a codeword.
- With early stop enabled (CTRL.EARLY), decoding ends at the first half-iteration
  at which the frame passes. Otherwise all six half-iterations run.
- A frame that has not passed at the end of its last half-iteration is
  *failed*. It leaves with m_axis_tuser set, as it stands in the store.
- A frame cut by a misplaced rd_last is failed whatever the decoder finds.

Schedule and cycle budget
-------------------------

Cycle 0 of a half-iteration is the cycle in which the store presents the first
read address to the banks. Processor p (0 to 3) decodes components p, p + 4,
p + 8 and p + 12, and starts component 4i + p at cycle 20i + 5p.

- A component is read in 20 cycles, as four 5-cycle blocks.
- In block b (0 to 3) processor p owns bank group g = (2p + b) mod 4, which is
  banks 4g to 4g + 3. Its lane j (0 to 3) reads the five words of one
  intersection from bank 4g + j, pair k in the block's cycle k.
- For a component of index m, lane j in group g reads the intersection with
  x = (4g + j - m) mod 16. In a row component m that is intersection (m, x), at
  words 5m to 5m + 4. In a column component m it is intersection (x, m), at
  words 5x to 5x + 4. Either way the pair's symbols sit at positions 9x + 2k
  and 9x + 2k + 1.
- At any cycle the four processors hold four different groups, so the 16 read
  ports never conflict.

==========================================  ===============================
Step                                        Cycle (relative to first read)
==========================================  ===============================
read address at the banks                   0 to 19
SRAM, output register, crossbar register    lane data at the store's pins 3 to 22
lane data in the processor's input register  4 to 23
syndromes and erasures complete             24
key equation and evaluator complete         41
Chien search and Forney, 160 slots, 8/cycle  44 to 63
corrections at the processor's pins         65 to 69 (its write window)
corrections in the store's input register   66 to 70
bank write performed                        by 72
==========================================  ===============================

The landing limit is 80 cycles. A half-iteration ends when processor 3's last
component has landed, at 15 + 60 + 72 = 147, and the next one reads from
cycle 148. An iteration is therefore 296 cycles and a three-iteration frame
888, against limits of 300 and 900.

Processor p's write window is cycles 65 to 69 of each of its components. In
cycles modulo 20 that is 5p + 5 to 5p + 9, so no two processors write in the
same cycle. A component puts at most one intersection (five words) into one
bank, and two corrections in one pair go out as one masked write, so two fix
lanes always finish within the window. The Chien search of the next component
runs while the window is written, so cp_commit keeps two sets of six entries:
one collects the current search, the other writes the previous component. The
two fix lanes never write one bank in the same cycle.

The search streams 160 slots, pads included, at CHIEN_LANES a cycle. Only
eight lanes keep it within the 20-cycle component cadence (at seven the search
takes 23 cycles and landing passes 80), so eight is the minimum, and the cell
estimate is corrected instead if the count at eight lanes is off it. The local
buffers keep each symbol's reliability beside its value through to the Chien
lanes, so every correction carries the reliability it was read with.

A local buffer is read only by the search, once for each of a component's 20
words (four blocks of five pairs, one word a cycle), and its read enable is
low while it is idle, to save read power. cp_chien drives it from
stage1_valid, which follows the slot order's search_valid. The read address
is free while the enable is low. Neither shows at a port, and the bench
cannot check the enable, because a bench may not reach inside the design
(the sign-off's design check refuses a bind into the register file).

Load and drain
~~~~~~~~~~~~~~

Frame n is loaded into slot n mod 2, decoded there, and drained from it.

- The load unit turns rd_ beats into pairs. Beat m carries symbols 8m to 8m + 7
  of the frame in row-major order (symbol 144r + 9c + q). The pairs go to
  per-bank write queues. When a queue is full, ld_ready falls.
- At a bank's write port, corrections go before loads.
- The drain reads a row r of a decoded frame in 10 consecutive cycles on 8
  drain lanes. In cycle d (0 to 9), lane l reads pair k = d mod 5 of
  intersection c = 8 (d div 5) + l, which is bank (r + c) mod 16, word 5r + k.
- A drain row starts only when no decode read can fall in its 10 cycles: in a
  half-iteration from cycle 95 to cycle 138, or while no half-iteration runs.
- A bank may read and write one word in one cycle only when the write's mask
  leaves the read's slot half alone. The read then returns the old value of
  every bit that the mask leaves alone, which the SRAM model defines, and the
  arbiter asserts that no read's half is written in its cycle. Loads and
  corrections always go to the other half from the reads they can meet
  (decode reads meet loads, drain reads meet corrections), and decode reads
  never meet corrections, because a component writes only its own
  intersections. So no write ever waits for a read.
- A correction is written two cycles after the fix_ pins. Writes of one
  processor never meet at one bank, and windows never overlap, so corrections
  never wait and land by cycle 72.
- A start counts only when sched_start and sched_ready are high in the same
  cycle, so the scheduler holds sched_start until it is taken. Between
  half-iterations the store claims a drain row by holding sched_ready low from
  the claim until two cycles before the row's last read (a start's first read
  comes two cycles after it is taken), and it claims only after sched_ready
  has been high for two cycles, so a waiting sched_start is always taken
  first.
- sched_start and sched_drain come at least two cycles after the last
  sts_valid of the half-iteration, and never in the same cycle. sched_written
  serves only the landing figure.
- ld_ready is high only when the target queue can take the beat in the input
  register and one more.
- sched_loaded[s] rises when the frame's last pair is written to its bank and
  falls with sched_drain. A row's drained flag is set in the cycle that issues
  the row's last read, and at reset every row counts as drained.
- sched_drain may come while the other slot is still draining. Slots drain in
  the order of sched_drain.
- A drain row takes a row buffer from the cycle it starts, and the round trip
  to drn_ready at the store's input register is under 10 cycles.
- Loading row r of a slot waits until row r of the frame that the slot held has
  been drained.
- A frame cut short by rd_last is filled out to 288 beats by the input stage,
  one beat a cycle while the symbol store takes them, with symbols of value 0
  and reliability 0. Every row of the slot is then loaded, and so waits for
  its drain, before sched_loaded rises.
- The output stage holds two rows. The drain starts a row only while
  drn_ready is high, which means a row buffer is free.
- Beats leave the row buffers through a register slice, a port register with
  a skid register behind it. m_axis_tready loads only these two registers,
  and the row buffers move on to the next beat whenever the skid register is
  empty. A beat reaches the port in the cycle after it leaves its buffer, and
  a row moves one beat per cycle while tready is high.

These rules were model-checked before the arbiter's RTL settled, as
the note Symbol store ordering describes.

With three drain rows in each half-iteration and no back-pressure, the 16 rows
of frame n - 1 leave while frame n decodes, and frame n + 1 is loaded before
frame n ends. The sixth half-iteration drains row 15 in cycles 835 to 844, and
its 18 beats are loaded by about cycle 877, against cycle 886 at which frame
n + 1 must start.

Partition interfaces
--------------------

Every partition port is registered inside the partition, within 20 um of its
pin, and the flow fails a placement that leaves a port register further away.
All partition ports are in the core clock domain. rst_n at a partition is the top's synchronized
core reset and is used synchronously.

check_proc
~~~~~~~~~~

==================  =====  =========================================================
Port                Dir    Meaning
==================  =====  =========================================================
clk, rst_n          in     core clock, synchronized reset (active low)
scan_en             in     scan shift enable
scan_in[1:0]        in     scan chain inputs
scan_out[1:0]       out    scan chain outputs
cfg_threshold[3:0]  in     CTRL.THRESHOLD of the frame, static while it decodes
cfg_erase           in     CTRL.ERASE of the frame, static while it decodes
cmd_valid           in     one cycle, the cycle before the first lane beat
cmd_kind            in     0 row component, 1 column component
cmd_index[3:0]      in     component index m
cmd_group[1:0]      in     group of block 0, (2p) mod 4
lane_valid          in     high for the 20 cycles of a component's lane data
lane_data[95:0]     in     four pairs, lane j in [24j+23:24j]
fix_valid[1:0]      out    correction lane f carries a write
fix_bank[7:0]       out    bank of lane f in [4f+3:4f]
fix_word[13:0]      out    word (0 to 79) of lane f in [7f+6:7f]
fix_mask[3:0]       out    lane f: bit 2f even symbol, bit 2f+1 odd symbol
fix_data[31:0]      out    lane f: new values, even symbol [16f+7:16f], odd [16f+15:16f+8]
sts_valid           out    one cycle, the last cycle of the write window
sts_fail            out    the component failed (revision B: or the guard dropped it)
sts_clean           out    all syndromes were zero
sts_count[2:0]      out    corrections written (0 to 6)
sts_strong          out    a correction was read with reliability 15
==================  =====  =========================================================

Timing at the pins, with L0 the first cycle of lane_valid: cmd_valid at L0 - 1,
lane_valid from L0 to L0 + 19, fix_valid only from L0 + 62 to L0 + 66, and
sts_valid at L0 + 66. L0 is cycle 3 of the component, so the window is cycles
65 to 69. The next component's cmd_valid may come at L0 + 19.

symbol_store
~~~~~~~~~~~~

==================  =====  =========================================================
Port                Dir    Meaning
==================  =====  =========================================================
clk, rst_n          in     core clock, synchronized reset (active low)
scan_en             in     scan shift enable
scan_in[1:0]        in     scan chain inputs
scan_out[1:0]       out    scan chain outputs
ld_valid            in     a beat of the frame being loaded
ld_data[95:0]       in     eight values in [63:0], eight reliabilities in [95:64]
ld_last             in     the beat is the frame's 288th
ld_ready            out    the beat is taken when ld_valid and ld_ready
sched_start         in     begin a half-iteration; held until sched_ready takes it
sched_slot          in     slot of sched_start and sched_drain
sched_kind          in     0 rows, 1 columns
sched_drain         in     one cycle: the slot's frame is decoded and may drain
sched_ready         out    a sched_start would be taken now
sched_loaded[1:0]   out    slot s holds a complete frame not yet released to drain
sched_first[3:0]    out    one cycle per processor, its component's first read
sched_written[3:0]  out    one cycle per correction write of processor p's lanes
lane_valid[3:0]     out    processor p's lane data is valid
lane_data[383:0]    out    lane 4p + j in [24(4p+j)+23:24(4p+j)]
fix_valid[7:0]      in     processor p's lanes are fix lanes 2p and 2p + 1
fix_bank[31:0]      in     as check_proc's, lane f at [4f+3:4f]
fix_word[55:0]      in     lane f at [7f+6:7f]
fix_mask[15:0]      in     lane f at [2f+1:2f]
fix_data[127:0]     in     lane f at [16f+15:16f]
drn_valid           out    drain lane data valid
drn_row[3:0]        out    row being drained
drn_cycle[3:0]      out    cycle d (0 to 9) of the row
drn_data[191:0]     out    lane l in [24l+23:24l]
drn_ready           in     the output stage can take a whole row
==================  =====  =========================================================

Timing at the pins: sched_start in cycle S gives the first read in cycle S + 2,
and lane_valid[p] from S + 5 + 5p to S + 24 + 5p for the first component of
processor p. Corrections at the fix_ pins in cycle t are written to the banks
in cycle t + 2 (readable from t + 3), always into the slot of the last
sched_start. sched_first and
sched_written come out through one register stage each, so their difference is
the landing time less three cycles.

Top units
---------

==================  ==========  ===========================================================
Unit                Clock       Job
==================  ==========  ===========================================================
input_stage         clk_core    rd_ register slice, frame count, rd_last check, ld_ beats
iteration_scheduler clk_core    slot order, half-iterations, cmd_ to processors, barrier, early stop
status_unit         clk_core    component status, pass rule, counters, frame status queue
control_regs        clk_ctrl    AXI4-Lite slave, CTRL register, requests to the core
output_stage        clk_core    two row buffers, byte selection, m_axis_ register slice
==================  ==========  ===========================================================

Library wrappers: ``sram_1r1w_128x64`` (the fakeregfile_128x64 macro and its
output register, read latency two cycles), ``clock_gate`` (ICGx1, SE from
scan_en) and ``reset_sync`` (two flops, bypassed in test_mode).

Clocks, resets and modes
------------------------

==========  ========  =========  ============================
Clock       Port      Period     Domain
==========  ========  =========  ============================
clk_core    clk       909 ps     everything but control_regs
clk_ctrl    ctrl_clk  1,818 ps   control_regs
==========  ========  =========  ============================

The chip divides the core clock by two and delivers ctrl_clk with its rising
edges on every other rising edge of clk. The skew between the two pins is at
most 20 ps at every corner. The SDC declares both clocks and times the
crossings as synchronous, with the pin skew added to the uncertainty between
them.

- Signals from clk_ctrl to clk_core are toggles. Signals from clk_core to
  clk_ctrl are held for at least two core cycles.
- rst_n resets the core domain and ctrl_rst_n the control domain. Each is
  asserted asynchronously and released through reset_sync in its own domain.
  Every other flop uses the synchronized reset synchronously, because ASAP7
  scan flops have no asynchronous reset. In test_mode the synchronizers pass
  the pin straight through.
- rd_ready and m_axis_tvalid are gated by the asynchronously asserted core
  reset, so no handshake completes between the reset's assertion and the next
  clock edge.
- Each domain sends its in-reset level to the other through a two-flop
  synchronizer. While either domain is in reset, every toggle receiver copies
  its source instead of looking for an edge, so a reset never creates or
  repeats a transfer.
- A toggle source is cleared only after its own domain has been in reset for
  three control cycles (eight core cycles for the core's acknowledge toggle),
  and only while that domain counts the other as in reset. A domain counts
  the other as in reset while it is in reset itself, so a reset of one
  domain alone clears its sources too. By then the receiver has seen the
  reset through its synchronizer, so it copies the change instead of taking
  it for an edge. The same wait covers a reset of one domain that starts
  while the other's release is still passing its synchronizer.
- Each reset must stay asserted for at least four control cycles, so that the
  other domain always sees it.
- Each reset pin reaches its own reset_sync and the gates of its domain's
  ready and valid outputs, and nothing else. Every flop with a reset takes the
  synchronized reset, so no register sees an unsynchronized release.
- The s_axil_ readies come from clk_ctrl flops, gated by the asynchronously
  asserted ctrl_rst_n. They are low while the synchronized core in-reset level
  is high. An access to a core-domain register that waits on the core when it
  enters reset, or that was accepted before the control domain saw the core
  reset, completes with SLVERR and has no effect. Accesses to ID, CTRL and
  words not in the register table (GLDPC decoder interface, section
  Registers) complete normally in that window.

The scheduler takes a copy of CTRL when a frame's first half-iteration
starts, and the frame decodes with that copy throughout (cfg_ at the
processors and EARLY at the scheduler). A write to CTRL, or a reset of the
control domain, therefore affects only frames that start later.

A reset of the core domain alone ends every frame in the decoder, empties the
frame status queue and clears QUEUE.OVERFLOW and the counters. The control
domain keeps CTRL.
A reset of the control domain alone returns CTRL to its reset value and
answers nothing until released. Frames keep decoding, and frames that start
after it use the reset values of CTRL.

Modes are func and shift. In shift, test_mode and scan_en are 1 and both clocks
run at 100 MHz. There are 12 chains at the top: two per check processor copy
(chains 0 to 7), two in the symbol store (8 and 9), and two for the top's own
flops (10 in clk_core, 11 in clk_ctrl).

Size
----

The requirements estimated the levels at about 22,000, 21,000 and 10,000
cells. With CHIEN_LANES at 8, the measured counts replace those estimates as
the planned sizes. Placed counts include the flow's buffers and scan flops,
and leave out taps and fill.

==============  ==========  ===========  ============  ==============
Level           Estimate    Synthesized  Placed        Copies
==============  ==========  ===========  ============  ==============
check_proc      22,000      21,348       22,351        4
symbol_store    21,000      14,888       17,905        1
gldpc_decoder   10,000      6,710        7,584         1
all levels      119,000     106,990      114,893
==============  ==========  ===========  ============  ==============

The store came out smaller than estimated because its queues hold one pair
per word slot and need no write mux, and because corrections never wait for
reads, so no held stages or word compares are built. The top is smaller
because the output stage's two row buffers keep only the 136 sector bytes
of a row. Nothing was added or left out to meet the estimates.

Floorplan
---------

The sizes below come from the trial placement of every level (figures in
``runs/``). They replace the plan's estimates of 0.15 um2 a cell, which gave
H of about 200 um. Utilization is the synthesized cell area and the macros
over the core.

==============  ============  ==============  =====  ==============  ==============
Level           Cell area     Macro area      Util.  Core            Outline
==============  ============  ==============  =====  ==============  ==============
check_proc      2,941 um2     562 um2 (2)     52%    82.1 x 82.1 um  86.2 x 86.4 um
symbol_store    2,434 um2     4,494 um2 (16)  46%    189.8 x 79.4 um 193.9 x 83.7 um
==============  ============  ==============  =====  ==============  ==============

- The die is an L in a box of 2H x H. The west half holds CP1 and CP0 at the
  top, facing the main channel, and the symbol store at the bottom. The lower
  east quarter holds CP2 (mirrored, MX) beside the store and CP3 at the east
  edge. The northeast quarter is the notch.
- The lower half sets H. It holds the 16.2 um south strip, the taller of the
  store (83.7 um) and a check processor (86.4 um, both outlines with their
  own edge margins), and the 11.88 um north strip between CP2 and CP3 and the
  notch, so H / 2 = 114.48 um and the box is 457.92 x 228.96 um. The upper half
  needs only a check processor and the main channel, and the width needs the
  west strip, the store or two processors, and three channels, both well
  inside.
- The die outline follows from these sizes. With the origin at the
  southwest corner, the L runs through (0, 0), (457.92, 0), (457.92, 114.48),
  (228.96, 114.48), (228.96, 228.96) and (0, 228.96). The notch is the box
  from (228.96, 114.48) to (457.92, 228.96). The bounding box is
  104,845 um2 and the L itself 78,634 um2.
- Channels between partitions are 11.88 um, within the 12 um limit. At 70%
  use of the horizontal tracks on M2, M4 and M6 (27.8, 20.8 and 15.6 a um) a
  channel carries about 530 wires, against about 180 (lanes, commands, fix
  lanes and status) for each processor.
- Each check processor has every interface pin on its south edge. The store's
  pins for processors 0 to 2 are on its north edge over the logic east of the
  banks (about 77 um), processor 3's on its east edge, and the load, drain,
  schedule, clock and scan pins on its south edge, each group in data-flow
  order.
- The banks stand in two rows of eight in the store's west part, in
  face-to-face pairs (MY, then R0) that share a 12 um pin channel, and
  neighbouring pairs stand back to back. The crossbar and arbiter sit east of
  them, next to the inner corner.
- rd_ pins are on the west edge beside input_stage, rd_ready, rd_valid and
  rd_last in the middle of the rd_data pins. m_axis_, s_axil_, clocks,
  resets and test pins are on the south edge. No pin is on the notch's edges.

Boundary budgets
~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. With 27 ps of
setup uncertainty a core cycle leaves 882 ps.

=========================================  ========  =========  ==========
Path                                       Outside   Uncert.    Inside
=========================================  ========  =========  ==========
rd_ input to first register                360 ps    27 ps      522 ps
last register to m_axis_ output            450 ps    27 ps      432 ps
s_axil_ (1,818 ps cycle)                   820 ps    27 ps      971 ps
partition output, top wire, partition in   250 + 100 27 ps      532 ps top
=========================================  ========  =========  ==========

A scan flop's clock to output is up to 125 ps at SS, so a partition output
keeps 125 ps for its buffer and pin. The top's 532 ps carries about 300 um of
repeated wire, which covers the longest boundary path, from the store's east
pins to CP3's south pins.

Hold across a partition's edge is budgeted the same way. A partition output
must not change until 40 ps after the mean clock arrival, and a check
processor's input may change 40 ps after it at the earliest. The port
register's clock to output (27 ps at FF) and the output buffer give the
40 ps. With 15 ps on both sides, as first planned, the input registers
needed two or three hold buffers each, which cost 55 to 100 ps of setup at
SS inside the 100 ps that an input keeps.

The symbol store's inputs may change 60 ps after the mean arrival at the
earliest. Its port registers spread about 36 ps at SS and 28 ps at FF
after routing, wider than the window that a 40 ps budget leaves an input
without hold delay, and each ps of hold that a buffer buys there at FF costs
about 2.7 ps of the input's setup at SS. The other 20 ps are held outside,
on the top's wires and by its hold repair, which times the store's view
with the store's own hold requirement at each pin. Most paths into the
store (a top register, or a check processor's output and a long wire) have
setup to spare. The short fix_ paths across the main channel get their
20 ps from hold buffers, about two a bit, and the longest, CP3's fix_ bus,
from its wire or from buffers whose setup cost the flat run shows. In scan shift the top's scan inputs may change 0 ps after the
mean arrival, and the top holds the store's scan_in pins to the store's
requirement in the same way. Flat timing across the boundary, in both
modes at SS and FF, judges all of it (run record Store: input hold budget
at 60 ps and an ECO route that converges). The store's outputs keep the
40 ps that every partition output gives.

Clock trees
~~~~~~~~~~~

Each level's tree is built by the tree builder on estimated M5 wires, and
then reshaped so that the registers that set the port budgets meet the mean
arrival at the registers, which every budget counts from.

- The SRAMs and partitions leave the builder's macro tree. Each is fed from
  the register tree at its target: an SRAM 20 ps before its registers' mean
  arrival, a partition at that mean less the insertion delay of its timing
  view. A chain of delay buffers for one macro steps two rows and 2 um
  further into the core with each link.
- Port registers, every register that a port reaches or that reaches a
  port, leave their leaves in groups of up to 16 within 20 um. Each group
  gets a leaf buffer of its own at the group, fed from the nearest driver of
  the tree that is early enough, and delay buffers bring it within 5 ps of
  the mean arrival at SS. Groups far from an early driver miss that target.
  At the store the 59 groups came to 262 to 283 ps at the tree against a
  mean of 260.5 ps, and 255 to 291 ps at SS and 124 to 152 ps at FF after
  routing, and the window that this leaves the store's inputs is why their
  hold budget is 60 ps (section Boundary budgets). The target is set at SS
  alone, so a group whose delay scales differently from the reference
  register's is off at FF (run record Top: why m_axis_tready misses
  setup).
- At the top, a clock gate whose registers arrive late against the free
  registers' mean is fed from an earlier driver, and one whose registers are
  early takes delay buffers ahead of it. The m_axis_ port registers sit
  behind the output stage's data gate.
- The tree builder moves each clock gate to the middle of its registers, and
  the gate is clocked about 200 ps ahead of them (its own subtree). Before
  the tree the clock is ideal, so the top's placement puts each gate there
  first and gives its clock pin a 200 ps advance as an ideal latency; the
  timing-driven placement and the placement's repair then time the enable
  paths as the tree will leave them. Without this the input stage's main
  gate, whose enable comes from rd_valid, missed setup by 58 ps after the
  tree and by 40.8 ps at sign-off on the one-thread placement; with it the
  tree stage ends at +0.4 ps (run record Top: clock gates placed before the
  tree).
- The top's ECO stage judges each partition copy's port registers against
  the top's facing registers (check_targets allows 30 ps) and takes links
  off the copy's clock chain or adds them. A link's load moves to the
  driver ahead of it, so each removal is timed again and put back where it
  does not pay. The stage judges the copies again on its extracted routes
  and reports a copy more than 25 ps off. A second pass from the first
  pass's database and extracted wires, which a level may allow, did not
  help the top, which keeps one pass (run record Top: a second ECO pass).
- The same edits move the copies' clocks by links whose nets count as
  lumped loads until routed, and the routed clocks came 5 to 13 ps later at
  FF than these estimates. A partition input below 15 ps of hold at FF
  after the edits, with 100 ps of setup to spare, therefore gets a hold
  buffer beside its pin ahead of the stage's hold passes; u_cp3's cmd_index
  inputs read +5.2 ps there and -2.5 ps routed without it (run record Top:
  partition input hold).
- The tree's root nets take a rule of double width and spacing at
  check_proc and at the top.

Power grid
~~~~~~~~~~

- Each partition has its own grid up to M6 with supply pins on M6. The top's
  grid ends on M7 straps, its supply pins, which cross the partitions' M6
  pins.
- Static drop is analysed at the typical corner (0.7 V), where each SRAM is
  taken at 1.6 mW, 2.3 mA, so the store's 16 banks draw about 37 mA.
- The 2.5% limit per rail is shared out as 1.0% inside a partition and 1.5%
  at the top, because the drops add: 7.0 mV and 10.5 mV at 0.7 V.

The store's grid is sized from its current. At 133 mW on the workload it
draws 190 mA, of which the 16 banks take 37 mA and the logic 153 mA over
about 10,600 um2, or 14.5 uA/um2.

- A VDD rail on M1 and M2 (18 nm each, 27.9 ohm/um together) serves one
  row height, 3.9 uA/um. Fed from both ends by straps a pitch P apart, it
  drops i r P^2 / 8, which is 0.4 mV at P = 5.4 um.
- An M5 strap (0.12 um, 3.9 ohm/um) collects 0.42 mA between two M6 pins
  5.4 um apart and drops about 1.1 mV along half of that span. The via
  stack from M2 to M5 at each rail adds about 1 mV.
- The grid as a whole thus drops about 2.5 mV (0.36%) inside the 7.0 mV
  share, and the M5 and M6 pitch of 5.4 um stands.

The store's first routed grid dropped 8.1 mV (1.15%). The worst point lay
at a rail's end beside a bank, where the bank's chain of clock delay
buffers stood in a stack at its clock pin. Each link of such a chain now stands two rows and
2 um further into the core than the one before.

The top's grid reaches the partitions through its M7 straps, which cross
every partition's M6 supply pins with a via array (V6, 18 cuts, 0.46 ohm)
at each crossing.

- The drop analysis at the top draws a partition's current at the middle
  of each of its supply pin shapes. With each strap one shape, the store's
  190 mA entered at the middle of its 15 VDD straps, 3.8 and 7.0 um of M6
  (1.32 ohm/um) from the two nearest M7 straps: 43 mV, 6.2%.
- The partitions' abstracts therefore give each strap as abutting pieces
  5.4 um long, half the M7 pitch, the same metal as before. The store's
  540 VDD pieces take 0.35 mA each.
- A piece is at most 5.4 um from the nearest M7 strap of its net and is
  fed from both sides, so it drops at most 0.35 mA x 7.1 ohm / 2 = 1.3 mV
  along M6, and a crossing's vias carry 0.7 mA (0.3 mV). The top's 10.5 mV
  share thus holds at an M7 pitch of 10.8 um, with room for the top's own
  logic.
- The top's M5 and lower straps stop 1 um short of every partition, whose
  signal pins stand on M4 and M5 at its edges.

RTL freeze
----------

The RTL is frozen as of commit da2535e, the last change to ``rtl/`` and
``sim/``. Every level was synthesized, placed, routed and signed off from
that RTL. From here an RTL change needs a reason from a report, a review or
a failing test, and revision B's two changes are made as ECOs on the frozen
netlists, with their RTL as patches beside them.

Changes after the freeze:

- control_regs: the ctrl_rst_n pin now gates only the ``s_axil_`` readies,
  and the handshakes that the registers take (write and read fire) use the
  synchronized control reset alone. The top's first whole sign-off run failed
  crossings for ctrl_rst_n, because synthesis folded the pin into the next
  state of 64 flops beside the synchronizer (core_in_reset_reg among them,
  whose output feeds 59 control registers), so their release was not
  synchronized. The port's behaviour is unchanged, since the synchronized
  reset falls with the pin through the synchronizer's asynchronous clear.
  The crossings check passes on the synthesized netlist of the changed RTL.
  The bench now checks the edge on which each port takes its first transfer
  after each reset, in both values of test_mode (GLDPC decoder interface,
  section Resets). On this RTL and bench the bench passes, coverage is 99.8%
  of lines and branches at the top and 100% in both partitions, and the
  mutants catch 25 of 30 over all modules and 18 of 20 in control logic,
  with the same five survivors as before the change (run record Reset
  crossings at the top).
- output_stage: m_axis_tready now loads only a register slice at the port,
  and the row buffers hand on a beat whenever the slice's skid register is
  empty (section Load and drain). The top's first whole sign-off run missed
  setup by 70.0 ps at SS from m_axis_tready to
  u_output_stage.beat_select[9]_reg, and after the tree was rebuilt with the
  clock gates earlier, the same input missed the gating check at
  u_output_stage.u_data_gate.u_icg by 68.0 ps. With 450 ps of the cycle
  outside, tready cannot drive the beat select and a clock gate enable in
  the same cycle. In the synthesized top it now reaches 68 flops and no
  clock gate, and the slice adds 67 flops and 248 cells. Latency and the
  cycle counts are unchanged. On this RTL the bench passes (frame 889,
  iteration 296 and landing 72 cycles). The bench's back-pressure run varies
  the tready pattern, and every run checks for gaps inside rows. Coverage is
  99.8% of lines and branches at the top, and the mutants catch 26 of 30
  over all modules and 18 of 20 in control logic. One mutant's draw moved
  from a survivor to the new slice, where it is caught, and the other four
  survivors are unchanged (run record Output register slice).

Revision B
----------

Revision B is revision A with two functional changes, made as ECOs after
netlist freeze, and both revisions ship. ``rtl/`` and ``tb/`` hold revision A.
Revision B's RTL is revision A's with the patches in ``eco/`` applied to a
copy in ``build/revb/src`` (``make revb_rtl``), which stops when a hunk no
longer applies. The symbol store is the same in both.

Miscorrection guard
~~~~~~~~~~~~~~~~~~~

- A component that passes rule 6 with a correction read at reliability 15
  (strong) fails in revision B. It writes nothing to the banks and reports
  sts_fail with sts_count 0, and sts_strong stays set.
- Only corrections trip the guard. An erasure read at 15, which
  CTRL.THRESHOLD = 15 allows, trips it only when its magnitude is not zero.
- cp_commit decides from the writing set, after the search and before the
  write window, so the window, the status cycle and the landing time of 72
  cycles are those of revision A.
- To the frame rules a dropped component is a failed one. The frame cannot
  pass at the next half-iteration, so early stop goes on to a later one,
  and the components of the other kind may correct the dropped symbols
  meanwhile. A component dropped in the last half-iteration counts in
  FAILING, and the frame then fails as any frame that does not pass.

Corrected-symbol count
~~~~~~~~~~~~~~~~~~~~~~

- status_unit adds the sts_count of every status of a frame into an 8-bit
  count that stops at 255. The count restarts when the frame's first
  half-iteration starts.
- Each entry of the frame status queue holds its frame's count with the other
  fields, and STATUS[23:16] reads the head entry's count.
- sts_count is 0 for a failed or dropped component and leaves out erasures of
  zero magnitude, so the count is that of the symbols written to the banks.
  CORRECTIONS adds the same counts without the limit of 255.

Cost
~~~~

Each level may add or move at most 300 cells, and new flops must join the
existing clock leaves and scan chains. The counts below come from
``flow/synth.tcl`` run on the committed RTL and on the patched copy, with the
top's partitions as black boxes (record Revision B RTL in ``runs/``).

==============  ==========  ==========  ======  =====
Level           Revision A  Revision B  Change  Flops
==============  ==========  ==========  ======  =====
check_proc      21,348      21,371      +23     0
gldpc_decoder   6,718       6,877       +159    +40
==============  ==========  ==========  ======  =====

- The guard is one gate on the terms that cp_commit already has. Synthesized
  alone, cp_commit came out 29 cells smaller in revision B (2,780 to 2,751),
  so the +23 of the partition is ABC's restructuring of the cone rather than
  logic that the guard needs. The physical ECO takes only the changed cones.
- The count needs 40 flops in status_unit (the count and an 8-bit field in
  each of the four entries), with its adder, saturation and read mux. Design
  review item R8 estimated about 160 cells. The flops are on clk_core beside
  the queue's own, so they belong on the queue's clock leaves and on chain 10.

Physical ECO
~~~~~~~~~~~~

Each changed level is an ECO on revision A's finished database, and revision
A's RTL, scripts and database are left as they are. No tool computes the
functional patch, so we derive it from two netlists:

- The patched RTL is synthesized with the synth stage's own script. The
  patch script then compares that netlist with revision A's final netlist
  register by register, by simulating both on 16,384 random patterns in
  which every register, input and macro output is a shared variable.
- A register whose next state differs, or that the patterns seldom toggle,
  takes revision B's fan-in cone. The cone is copied gate by gate until it
  meets a signal of revision A that z3 proves equal or complementary over
  every input. Gate and net names differ between the two syntheses, but
  register names match.
- A register bus that grows keeps its old bits in order around one inserted
  field, placed where the fewest registers change. The wider queue entry
  inserts CORRECTED at bit 5, so the upper fields' 24 flops take revision
  B's names. Two flops that synthesis left unnamed are paired by trying
  both orders.
- New flops are scan flops. Each one takes the clock leaf, scan enable and
  scan input of the nearest flop on its clock and drives that flop's scan
  input, so it joins the chain just ahead of it.
- Gates that no longer drive anything are removed. A new gate starts at
  the mean of its placed loads and a new flop at the mean of its placed
  neighbours, so that a gate whose inputs come from across the block sits
  by the register that it feeds, as revision A's own logic does. A new
  gate's input on a net of revision A is taken from the net of that net's
  non-inverting repeater tree that ends nearest to it, so the patch adds a
  short branch at a chain's end instead of a second chain from the source.
  With new cells at the mean of all their neighbours, the corrected-symbol
  count's select of the four processors' counts stood 180 um from its
  adder, and the top's revision B missed setup by 105.8 ps (run record
  Revision B ECO, placement at the loads). Only fill within 5 um is taken out, and
  every other cell is locked while they are legalized. Only the touched nets
  are routed again (incremental global route, then detailed route), and the
  gaps take plain fill. Where the incremental detailed route stops on a pin
  without an access point (DRT-1231), as the top's revision A ECO stage did
  in every build, a new session takes every signal wire off and routes the
  level again from its guides, with its cells where the ECO left them. The
  route runs in a session of its own for this reason: after a stopped
  route, a full route in the same session kept 307 markers where the
  stopped pass had worked.

The partition pins, the outline and the clock tree stay frozen, and the
ECO adds or moves at most 300 cells a level. Revision B's sign-off
configurations check these with a frozen table whose start is revision A's
final database, with goals on cells added, cells moved and their sum, and
equiv proves each ECO's netlist against the patched RTL's synthesis. The
check processor's timing views are written again from its revision B
database, because the top's revision B sign-off and GDS take that layout.
The top's own ECO places and routes against revision A's views, since the
guard changes no pin and only logic ahead of cp_commit's output registers,
whose clock-to-output arcs are the views' outputs.

Verification
~~~~~~~~~~~~

The reference model takes the revision as an argument, and every case has
revision B's output and status files (``output_b.hex``, ``status_b.hex``)
beside revision A's. The testbench reads them with ``+revision=b``. Revision
B's sign-off configurations, ``gldpc_decoder_b`` and ``check_proc_b``, run
the testbench on the patched copy with twelve runs: revision A's, less the
wrap run (no corrections, so the same in both revisions), with the overflow
run on case overflow_counts, and a run of case guard_kept.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Behaviour
     - Run (plusargs)
     - Case and frames
   * - A component whose one strong symbol is corrected is dropped and
       counted failed
     - +test=zero_erasures
     - guard, frame 0, row 2
   * - A dropped component is corrected by the next half-iteration
     - +test=zero_erasures
     - guard, both frames
   * - Corrections read at 13 and 14 are kept
     - +test=random +case=guard_kept, +test=bank_conflict
     - guard_kept, both frames
   * - Erasures read at 15 with zero magnitude drop nothing
     - +test=random +case=guard_kept
     - guard_kept, every component
   * - A status read after later frames have started returns its own count
       (review item R8)
     - +test=overflow +case=overflow_counts
     - overflow_counts, frames 2 to 5
   * - More than 255 corrections read 255
     - +test=overflow +case=overflow_counts
     - overflow_counts, frame 5 (360)
   * - Erasures that needed no change read 0
     - +test=zero_erasures
     - zero_erasures, all frames
   * - An overwritten entry takes its count with it
     - +test=overflow +case=overflow_counts
     - overflow_counts, frames 0 and 1
