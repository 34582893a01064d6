GLDPC decoder interface
=======================

The decoder takes soft-read frames on a 96-bit valid/ready stream, returns the
2,048 corrected sector bytes of each frame on a 64-bit AXI4-Stream, and is
controlled over a 32-bit AXI4-Lite port. Frames leave in the order they
arrived. The decoding rules and the data layout are in the GLDPC decoder specification.

Ports
-----

=====================  =====  ========  ===================================================
Port                   Dir    Clock     Meaning
=====================  =====  ========  ===================================================
clk                    in               core clock, 1.1 GHz
ctrl_clk               in               control clock, clk divided by two
rst_n                  in               core reset, active low, asynchronous assertion
ctrl_rst_n             in               control reset, active low, asynchronous assertion
rd_data[95:0]          in     clk       eight symbols: value s in [8s+7:8s], reliability s in [64+4s+3:64+4s]
rd_valid               in     clk       beat valid
rd_last                in     clk       last beat of a frame (the 288th)
rd_ready               out    clk       beat accepted when rd_valid and rd_ready
m_axis_tdata[63:0]     out    clk       eight sector bytes, the first in [7:0]
m_axis_tvalid          out    clk       beat valid
m_axis_tlast           out    clk       last beat of a frame (the 256th)
m_axis_tuser           out    clk       the frame failed; the same on every beat of a frame
m_axis_tready          in     clk       beat taken when tvalid and tready
s_axil_awaddr[11:0]    in     ctrl_clk  write address
s_axil_awvalid         in     ctrl_clk
s_axil_awready         out    ctrl_clk
s_axil_wdata[31:0]     in     ctrl_clk
s_axil_wstrb[3:0]      in     ctrl_clk
s_axil_wvalid          in     ctrl_clk
s_axil_wready          out    ctrl_clk
s_axil_bresp[1:0]      out    ctrl_clk  OKAY (0) or SLVERR (2)
s_axil_bvalid          out    ctrl_clk
s_axil_bready          in     ctrl_clk
s_axil_araddr[11:0]    in     ctrl_clk  read address
s_axil_arvalid         in     ctrl_clk
s_axil_arready         out    ctrl_clk
s_axil_rdata[31:0]     out    ctrl_clk
s_axil_rresp[1:0]      out    ctrl_clk  OKAY (0) or SLVERR (2)
s_axil_rvalid          out    ctrl_clk
s_axil_rready          in     ctrl_clk
scan_en                in               scan shift enable, 0 in functional mode
test_mode              in               bypasses the reset synchronizers, and changes nothing else while scan_en is 0
scan_in[11:0]          in               scan chain inputs
scan_out[11:0]         out              scan chain outputs
=====================  =====  ========  ===================================================

Read-data stream
----------------

A frame is 288 beats in row-major symbol order (beat m carries symbols 8m to
8m + 7, symbol 144r + 9c + q). The sender may pause at any beat. rd_ready is low
while the core is in reset and while the symbol store cannot take a beat.

The input stage counts beats from reset. rd_last is checked against the count:

- rd_last on beat n < 288 of a frame ends the frame there. The input stage
  fills the frame out to 288 beats, one beat a cycle while the symbol store
  takes them, with symbols of value 0 and reliability 0, holding rd_ready low
  meanwhile. The frame is decoded as any other and reported failed, with
  STATUS.CUT set.
- A 288th beat without rd_last also ends the frame, which is reported failed
  with STATUS.CUT set. The beats that follow, up to and including the next
  beat with rd_last, are accepted and discarded.

Corrected-data stream
---------------------

A frame is 256 beats of sector bytes in the order of the specification's
section Systematic layout, with tlast on the 256th. tuser is 1 on every beat of a failed frame. tvalid does not
fall once raised until the beat is taken, except by a core reset.

Each row's beats (section Systematic layout of the specification) leave
without gaps: from a row's first beat to its last, every cycle in which
tready is high takes a beat, so gaps fall only between rows. While tvalid is
low, tdata, tlast and tuser keep the values of the last beat offered. A core
reset clears tlast and tuser, and tdata is undefined until the first beat.

A core reset drops tvalid at once and abandons the frame in progress without
tlast; the receiver is in the same reset domain. After reset, output starts
with the first frame loaded after reset.

Registers
---------

Addresses are byte addresses on the control port. Every register is one
32-bit word, and address bits [1:0] are ignored on both channels, so an access
goes to the word that holds its address (a read of 0x005 returns CTRL). A read
of a word not in the table returns 0, and a write to it is ignored; both
answer OKAY. A write to a read-only register is ignored and answers OKAY.
Bits not in the table read 0 and ignore writes. Byte strobes apply to CTRL,
whose fields take wstrb[0], and to QUEUE, whose OVERFLOW takes wstrb[1]. The
other registers ignore wstrb, so wstrb[3:2] have no effect. Write data bits
[3:2] and [31:9] lie outside every writable field and are ignored, and a write
to PERF clears it whatever its data.

========  ============  ======  ======================================================
Address   Name          Access  Contents
========  ============  ======  ======================================================
0x000     ID            RO      0x47440100
0x004     CTRL          RW      [0] EARLY (reset 1), [1] ERASE (reset 1), [7:4] THRESHOLD (reset 3)
0x008     STATUS        RO      head of the frame status queue; a read pops it
0x00C     QUEUE         RO/W1C  [2:0] entries (0 to 4), [8] OVERFLOW (write 1 to clear)
0x010     FRAMES        RO      frames decoded since reset (wraps)
0x014     FAILS         RO      failed frames since reset (wraps)
0x018     CORRECTIONS   RO      symbols corrected since reset (saturates at 2^32 - 1)
0x01C     PERF          RO/W    [7:0] longest landing, [24:16] longest iteration, in core cycles; any write clears both
0x020     FRAME_CYCLES  RO      [15:0] decode cycles of the last frame, 148 for each half-iteration decoded
========  ============  ======  ======================================================

ID, CTRL and QUEUE.OVERFLOW's clear path live in the control domain. The other
values live in the core domain and are fetched by a request and acknowledge
pair of toggles, so a read of them takes several control cycles.

STATUS word
~~~~~~~~~~~

=======  ==========  =============================================================
Bits     Field       Meaning
=======  ==========  =============================================================
[31]     VALID       the queue held an entry; all other bits are 0 when it is clear
[30]     FAILED      the frame failed
[29]     CUT         rd_last was misplaced in the frame
[28]     STRONG      some component of the frame reported sts_strong in any half-iteration
[27:24]  HALVES      half-iterations decoded (2 to 6)
[23:16]  CORRECTED   reserved, reads 0 (revision B: symbols corrected in the frame, saturating at 255)
[15:8]   FAILING     components that failed in the last half-iteration (0 to 16)
[7:0]    SEQUENCE    frame number since reset, modulo 256 (the first frame is 0)
=======  ==========  =============================================================

In revision B, CORRECTED is the number of symbols that the frame's components
wrote to the banks over all its half-iterations, held at 255 once it gets
there. A component dropped by the miscorrection guard adds nothing, and
neither does an erasure that needed no change. The count belongs to the
queue entry, so a STATUS read returns its own frame's count however many
frames have started since, and an entry that a full queue overwrites takes
its count with it. In revision A these bits read 0.

Frame status queue
~~~~~~~~~~~~~~~~~~

- An entry is pushed when a frame's decoding ends, before its first output beat.
- A read of STATUS returns the oldest entry and removes it. A read of an empty
  queue returns 0 and changes nothing.
- The queue holds four entries. A push into a full queue never stalls decoding:
  it overwrites the oldest entry and sets QUEUE.OVERFLOW, which stays set until
  firmware writes 1 to it or the core is reset. SEQUENCE tells which frames
  were lost.
- A push and a pop in the same core cycle are both performed: the pop takes the
  oldest entry, then the new one is added, and OVERFLOW is not set.

Counters
~~~~~~~~

FRAMES and FAILS count at the push. CORRECTIONS adds each successful
component's count when its status arrives. In revision B a component dropped
by the miscorrection guard has failed, so it adds nothing here, and FAILED,
FAILING and FAILS treat it as any failed component (GLDPC decoder
specification, section Revision B). PERF holds the largest landing time
and iteration time since reset or since the last write to PERF. A landing time
is counted from a component's first read to the cycle after its last
correction is written; components without corrections do not count. An
iteration is a row half-iteration and the column half-iteration after it,
counted from the row half's first read to the end of the column half (the
cycle after processor 3's last component has landed, when the next
half-iteration could read). A frame that stops after a row half-iteration
does not count that last half.
FRAME_CYCLES counts from the frame's first read to the end of its last
half-iteration, in the same sense.

Resets
------

rst_n resets the core domain and ctrl_rst_n the control domain. Both are
asserted asynchronously, so rd_ready and m_axis_tvalid fall with rst_n, and
the ``s_axil_`` readies with ctrl_rst_n, without waiting for a clock edge.
Release is synchronized in each pin's own domain. The control port also
takes no access while the core is in reset, as the control domain sees it
through a synchronizer, and it holds every access until both domains are out.

A core reset alone empties the frame status queue and clears OVERFLOW,
FRAMES, FAILS, CORRECTIONS, PERF and FRAME_CYCLES. CTRL keeps its value.

A transfer that is offered from the moment a pin rises is taken on the edge
of its port's clock given below. Edge 1 is the first rising edge of that
clock after the pin rises, and the count holds for a rise in either core
cycle of a control cycle. In test_mode the reset synchronizers pass the pins
straight through, so the counts are shorter.

====================  ==============  ========  ===========  ===========
Reset that ends       Port            Clock     test_mode 0  test_mode 1
====================  ==============  ========  ===========  ===========
rst_n                 ``rd_*``        clk       4            2
rst_n                 ``s_axil_*``    ctrl_clk  5            4
ctrl_rst_n            ``s_axil_*``    ctrl_clk  6            4
rst_n and ctrl_rst_n  ``rd_*``        clk       4            2
rst_n and ctrl_rst_n  ``s_axil_*``    ctrl_clk  6            4
====================  ==============  ========  ===========  ===========

Requests that meet
------------------

- A write and a read presented in the same control cycle: the write is
  performed first, then the read.
- A write to CTRL takes effect for the next frame whose decoding starts two or
  more core cycles after the write's response. A frame that starts earlier,
  but after the write's handshake, may take either value. A frame decodes with
  the copy of CTRL taken when it started.
- A correction and a load on one bank in one cycle: the correction is written
  first and the load waits. The load never overtakes a correction to the same
  word, and they never share a slot half.
- A status pop while the core is in reset: the read answers SLVERR with data 0
  and pops nothing.
- An access to a core-domain register while the core enters reset: SLVERR,
  data 0, no effect. Accesses to ID, CTRL and words not in the table complete
  normally.
- A push into a full queue and a write of 1 to OVERFLOW in the same core
  cycle: OVERFLOW stays set. Since a write reaches the core a few cycles after
  its handshake, firmware sees the order of a push and a clear that come
  close together as free.
- A STATUS read cut off by a control reset: the core has already popped the
  entry, which is lost. SEQUENCE shows the gap.
- A write to PERF in the same core cycle as a new largest value: the new value
  is kept.
- Each reset must stay asserted for at least four control cycles.
- A push into a full queue: see above.
- A frame cut by a core reset: the frame and every frame behind it are lost.
  The sender must restart with a new frame after reset, since the input stage
  counts beats from 0.
- A control reset during an access: the access is abandoned without response;
  the master is in the same reset domain. A QUEUE or PERF write cut off after
  its handshake still takes effect.
