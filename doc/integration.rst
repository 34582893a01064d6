Integration notes
=================

The controller places four decoders, one per four NAND channels. Each decoder
is one hard macro, gldpc_decoder, with the two partitions check_proc and
symbol_store hardened inside it. This note lists what the chip must provide
and what it can rely on.

Clocks
------

- clk is the core clock at 1.1 GHz. ctrl_clk is the same clock divided by two
  in the chip's clock generator, with its rising edges on every other rising
  edge of clk at the decoder's pins.
- The skew between clk and ctrl_clk at the pins must stay within 20 ps at
  every corner. The block's SDC adds this to the uncertainty between the two
  clocks, and chip timing must check it as a constraint between the two pins.
- Both trees inside the block are balanced to one insertion delay at the
  crossing registers. The block's Liberty view carries that latency.
- In scan shift both clocks run at 100 MHz with test_mode and scan_en at 1.

Resets
------

- rst_n resets the core domain and ctrl_rst_n the control domain. Both are
  asserted asynchronously and released synchronously inside the block. Either
  may be asserted alone.
- The read-data sender (rd_) and the corrected-data receiver (m_axis_) must be
  in the core reset domain. A core reset abandons the frames inside the
  decoder and the output packet in progress, and the sender must start again
  with beat 0 of a new frame.
- The AXI4-Lite master is in the control reset domain. During a core reset
  alone the control port stops accepting accesses. An access to a core-domain
  register caught by it completes with SLVERR, and other accesses complete
  normally.

Pins
----

- The block is an L in a 2:1 box, 457.92 x 228.96 um. The northeast quarter,
  from (228.96, 114.48) to (457.92, 228.96), is a notch that holds the code's
  encoder, and no pin stands on the notch's two edges.
- The abstract has an obstruction over the notch on M1 to M7 and a placement
  blockage there, so that the chip places its encoder in the notch and routes
  across it only on M8 and above. Nothing of the block stands above M7, so
  the chip's M8 and M9 straps may cross the whole box.
- rd_ pins are on the west edge, from 2 um to the middle of the edge, with
  rd_ready, rd_valid and rd_last between the two halves of rd_data. m_axis_,
  s_axil_, clocks, resets and test pins are on the south edge.
- Outputs are driven from registers. Input budgets and output budgets are in
  the block's SDC and Liberty view (rd_ 360 ps, m_axis_ 450 ps, s_axil_ 820 ps
  outside the block).

Power
-----

- The supply pins are VDD and VSS. The top's grid ends on M7 straps, which
  are the block's supply pins, and the chip's M8 straps land on them. Nothing
  of the block is above M7.
- The block's static IR drop is quoted with every M7 supply strap of the
  block held at the supply along its length (sign-off's default source),
  which is what the chip's M8 straps landing on each of them give.
  The 2.5% per rail is shared out as 1.0% inside a partition and 1.5% at the
  top, whose drops add; the whole 2.5% is the block's, from its M7 pins to a
  cell. The drop in the chip's grid down to those pins is not in it and
  belongs to the chip's own budget. The README gives each level's figure
  against its share.
- The current and the power at TT are those of the README's power figure;
  revision B adds about 100 cells to each check processor and about 200 to
  the top, which changes neither within the figure's precision.

Delivered files
---------------

``make handoff`` writes the views of every level from its finished build into
``build/handoff/A/LEVEL/``, for the levels check_proc, symbol_store and
gldpc_decoder. It rebuilds no stage, and it stops with a message when a
level's final database, netlist, parasitics or GDS is missing. Each folder
holds these files, where LEVEL is the level's name:

===========================================  ==========================================================
File                                         Contents
===========================================  ==========================================================
LEVEL.gds                                    layout; the top's holds the partitions' layouts
LEVEL.lef                                    abstract for placement and routing at the next level
LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib     timing model at each corner
LEVEL.v                                      routed netlist; the top's instantiates check_proc and
                                             symbol_store as cells
LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef  extracted parasitics; the kit has one set of extraction
                                             rules, so the three files hold the same extraction
LEVEL.func.sdc, LEVEL.shift.sdc              stand-alone constraints of the functional and scan shift
                                             modes
===========================================  ==========================================================

The views are written by the flow's views stage, run on the level's final
database in a folder of its own. Each timing model comes from an OpenROAD
session with only its corner loaded, because with several corners loaded the
fast model takes the slow clock-to-output. The models are timed from the
functional SDC without its driving cells, since write_timing_model would
count the clock port's driving cell into every arc, and without its derates.
write_timing_model writes the setup and hold checks without derates in any
case, and it writes each arc as one value, which the next level derates
again at its early and its late factor. A level that instantiates a model
must therefore apply the 5% OCV derate to the model's arcs and derate its
hold checks by 1.05, as gldpc_decoder.func.sdc does. The capturing
register's clock latency inside the partition is most of each check, and
every hold check is positive, so the factor makes the check harder. The
setup checks, all negative, take no factor and read about 5% of that
latency easy, which flat timing covers. The top's models are timed with the
partitions' models of the same hand-off.

Stand-alone SDC
~~~~~~~~~~~~~~~

The flow's constraints measure the clock tree at run time and refer every
port delay to the register whose clock arrival is nearest the mean. A
delivered SDC sources nothing and needs no measurement:

- The clocks are propagated, with the flow's periods, uncertainties,
  derates, case analysis, driving cells, loads and exceptions.
- Every port delay is written as a number that counts from the clock port. A
  -max delay includes the late arrival at that register at SS, and a -min
  delay the early arrival at FF. Input delays gain the arrival and output
  delays lose it.
- The top's reset limits (set_max_delay with -ignore_clock_latency from rst_n
  and ctrl_rst_n) ignore clock latency, and with it the arrival that an
  output delay now holds. They are repeated for the outputs with that
  arrival taken off, which keeps the flow's requirement there.
- The first lines name the register and give the arrivals used for each
  clock.

These numbers give the flow's port budgets for setup at SS and hold at FF.
At TT they keep the SS and FF arrivals, so they are an approximation there.
Revision A's final databases (those of the top's first whole sign-off
run) were timed with the flow's SDCs and with the delivered ones, at SS for
setup and at FF for hold, in both modes and on every level. The worst slack
and the worst slack at each port group agreed within 0.05 ps. The total
negative slack agreed at the top and in check_proc, and in the store it
differed by 1.0 ps (functional) and 2.5 ps (shift) over about 360 failing
endpoints, since the arrivals are written to 0.1 ps.

``make handoff REVISION=B`` writes the same files into ``build/handoff/B/``
from the ECO builds ``build/check_proc_b`` and ``build/gldpc_decoder_b``
(make variables B_BUILD_check_proc and B_BUILD_gldpc_decoder), with the
symbol store's revision A build, which revision B does not change. It stops
with a message when one of them is missing.

Revision A and revision B
-------------------------

Both revisions ship, with the same pins, pin places, outline, supply pins,
clock tree and port budgets; the stand-alone SDCs of the two differ only in
the measured arrivals that they write out. The table lists what differs,
and the ID register, which does not:

==========================  ==================================  ==============================================
Item                        Revision A                          Revision B
==========================  ==================================  ==============================================
ID register                 0x47440100                          0x47440100 as in revision A, so firmware tells
                                                                the revisions apart by the chip's stepping
STATUS[23:16] of each       reserved, reads 0                   CORRECTED: symbols written to the banks in the
frame status entry                                              frame, saturating at 255, kept with its entry
                                                                in the frame status queue
A component correcting a    its corrections are written         miscorrection guard: nothing of it is written,
symbol read at                                                  it counts as failed with 0 corrected symbols
reliability 15
Frame pass and early stop   rule 6 of the specification         a dropped component is a failed one, so the
                                                                frame passes at a later half-iteration or fails
Registers                   -                                   40 more flops at the top (the 8-bit count of
                                                                the running frame and of each queue entry),
                                                                on existing clock leaves and scan chains
check_proc, symbol_store    -                                   check_proc changed by the guard, symbol_store
                                                                the same in both
==========================  ==================================  ==============================================

The frame, iteration and landing cycle counts are the same in both (GLDPC
decoder interface, sections Status and Revision B). Revision B is made by
ECOs on revision A's routed databases, so a chip that integrated revision A
changes only the views of gldpc_decoder.
