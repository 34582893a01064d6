Top: the reset pin's port group, and hold repair in two orders
=============================================================

Two changes were tried on a copy of the top's tree stage, from the flow of
commit 293c7ba, with the partitions' final views of the builds of commit
9efcf5b (the same flow for the partitions). Each run redid only the tree
stage, at four threads, from the same placement. Neither change is in the
committed flow.

The reset pin as a port group
-----------------------------

The tree stage takes the registers that a port reaches off their leaves in
groups, feeds each group from the nearest driver of the tree that is early
enough, and brings it to the mean arrival with delay buffers, at most
twelve. rst_n is one of those ports, although it asserts asynchronously and
is timed by a maximum delay that ignores clock latency (specification,
section Clocks, resets and modes): its group is the two flops of the core
reset synchronizer. In this run its feed and the twelve delay buffers left
them 170 ps ahead of the mean::

    [INFO FLW-0057] 10 port register groups from 312.1 to 493.9 ps against a mean arrival of 495.8 ps and a target of 483.5 ps

In the run of commit dcf5872 (record Top: why m_axis_tready misses setup)
the same group came out within the others (476.1 to 495.8 ps): where it
lands follows from the placement. The change leaves the ports named in
``cts_port_group_skip`` (rst_n and ctrl_rst_n at the top) out of the
groups, so that their synchronizers stay on the tree (setting
``cts_port_group_skip``, tried on the copy only).

=====================================  ==============  ==============
Figure at the tree stage (flow)        As committed    Reset pins out
=====================================  ==============  ==============
Port register groups                   10              9
Port register arrivals, SS             311.5-511.3 ps  446.9-493.3 ps
Port register arrivals, FF             151.5-262.5 ps  225.8-255.7 ps
Setup WNS at SS after repair           -12.1 ps        -18.8 ps
Hold WNS at FF after repair            -4.7 ps         -4.4 ps
Hold endpoints before repair           1,491           1,469
Hold buffers                           2,046           2,042
m_axis_tready, worst setup slack       +23.0 ps        +16.6 ps
=====================================  ==============  ==============

The arrivals are those of every register on a port path, as the flow's own
report counts them (rst_n's synchronizer included in the first column).
The worst setup endpoint in both runs is the input stage's main clock
gate, whose enable comes from rd_valid (-12.1 and -18.8 ps). The hold
repair's buffer count barely moves, so the early synchronizer was not
what called for the hold buffers. Whether sign-off's port-register check
counts the synchronizer, whose pin has no input delay, was not read; the
sign-off run of the release build of commit 293c7ba shows it.

Hold repair that may not break setup first
------------------------------------------

The tree stage, global route and the ECO stage repair hold with
``-allow_setup_violations``. The resizer walks a missing path from its
start and buffers the first driver that qualifies; with that option the
first driver is the input port, whose only load is the port buffer, so
the hold buffer delays every path from the port. A first pass without the
option, which buffers only drivers whose loads can pay for the buffer in
setup, was tried at the tree stage, followed by the pass as before.

It changed nothing: the figures of the run with both passes equal those of
the reset-pins-out column above to the last digit. At the tree stage
tready's paths still have 16 ps to spare, so the port's own buffer
qualifies in the first pass too (``hold3414`` between m_axis_tready and its
port buffer). The change was dropped. The loss that the record Top: why
m_axis_tready misses setup describes comes later, from hold buffers that
the routed stages add once those paths have no setup left.

The copy's later stages
-----------------------

The copy with the reset pins out went on through routing at six threads
(1 h 17 min beside the release run's partitions):

=====================================  ==============
Figure (flow, SS setup, FF hold)       Reset pins out
=====================================  ==============
Setup WNS at global route, repair      -20.8 ps
Hold WNS at global route, repair       -1.6 ps
Setup WNS routed, extracted            +16.2 ps
Hold WNS routed, extracted             -16.3 ps (TNS -81.6 ps)
Port register arrivals routed, SS      408.2-499.8 ps
=====================================  ==============

Its ECO stage then stopped on the legalizer::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire6383
    [ERROR DPL-0036] Detailed placement failed.

wire6383 is a slew buffer that repair_design put at the middle of a long
net, over a partition, where no row lies within the legalizer's reach
(500 sites, 100 rows). Moving such cells to the nearest free row after the
fill had gone back did not serve: the restored fill, placed around the
cell's first location, left no room at the new one. Moved before the fill
goes back (commit c1b8f79), four cells went to a row, wire6383 29.8 um,
and legalization passed::

    [INFO FLW-0077] 4 new cells off rows moved to the nearest free row: {hold6407 1.0 um} {wire6390 4.6 um} {wire6383 29.8 um} {wire6379 3.3 um}

The incremental detailed route went from 947 markers after its first pass
into a third, then stopped on a pin without an access point, and the stage
fell back to the full detailed route::

    [ERROR DRT-1231] Pin u_output_stage.g_buffer\[1\].g_byte\[92\].stored\[1\]_reg/D does not have access point
    [WARNING FLW-0072] u_output_stage.g_buffer\[1\].g_byte\[92\].stored\[1\]_reg/D had no access point; 12888 nets lose their wires for a full detailed route

The copy was stopped there, at 05:51, to leave the cores to the release
run's top (record Release 1.0), so it has no ECO figures.

Store: delay links of half the drive
====================================

The store's drop is highest at links of two banks' clock delay chains
(1.07% on VDD, 1.06% on VSS, build of commit 9efcf5b). The sixteen links of
that build's final database were swapped from BUFx4f to BUFx2 in place,
on a copy, and sign-off's drop check alone was run on it (the timing of the
copy was not judged; a link of half the drive is slower, so fewer links
would serve)::

    fail drop/VDD: 1.028 % (at most 1), 7.2 mV at g_bank[2].u_bank.u_macro_clock_delay_8_buffer (41.391, 34.29)
    fail drop/VSS: 1.0206 % (at most 1), 7.14 mV at g_bank[5].u_bank.u_macro_clock_delay_11_buffer (77.409, 34.56)

=========================  ============  ============
Drop (sign-off, static)    BUFx4f links  BUFx2 links
=========================  ============  ============
VDD                        1.07%         1.03%
VSS                        1.06%         1.02%
=========================  ============  ============

Halving the links' drive takes 0.04 points off, at the same two links. The
link's own current is therefore not what sets the drop there: most of it
is the path from the M6 pins down to the rails at row y = 34.3 um, beside
the banks' halos, where the rails are fed from one side. The change does
not reach the share and was not taken into the flow.
