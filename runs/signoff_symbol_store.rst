symbol_store first whole sign-off
=================================

The store routed with no global-route overflow (25.7% of the tracks used,
0 / 0 / 0 over the layers) and no DRC marker or antenna violation, and its
first whole sign-off run passed everything but three checks::

    OPEN  electrical   7 of 13 items passed, 145 s
    OPEN  slack        30 of 36 items passed, 147 s
    OPEN  ir           0 of 2 items passed, 683 s

==========================  ==========  ===========  =========  ========
Stage                       Setup SS    Setup TNS    Hold FF    DRC
==========================  ==========  ===========  =========  ========
after the tree              -39.2 ps    -5,978 ps    +1.3 ps    -
global route, before repair -45.9 ps    -4,779 ps    -58.0 ps   -
global route, repaired      -65.8 ps    -13,439 ps   +4.4 ps    -
detailed route, extracted   -77.0 ps    -16,516 ps   +0.6 ps    0
sign-off                    -106.8 ps   -26,810 ps   +0.6 ps    0
==========================  ==========  ===========  =========  ========

Every worst path is a partition input. Sign-off's worst::

    0.8090    1.0845 v input external delay
    0.0306    1.1173 v hold9217/Y (BUFx2_ASAP7_75t_R)
    0.0290    1.1462 v hold7947/Y (BUFx2_ASAP7_75t_R)
    0.0309    1.1772 v hold9218/Y (BUFx2_ASAP7_75t_R)
    0.0197    1.1969 v input6590/Y (BUFx6f_ASAP7_75t_L)
    0.0275    1.2244 v hold9219/Y (BUFx2_ASAP7_75t_R)
   -0.1068    slack (VIOLATED)

Hold repair at global route saw these inputs up to 58 ps short at FF.
On the extracted routes the same path has 27.6 ps of hold slack with its
four buffers (47.8 ps at FF), so half of them are surplus. Removing all of
them would still leave it 20 ps short of hold, because the port registers
hang on a wire-heavy branch of the tree, which is about 10 ps earlier than
the mean arrival at SS and 50 ps later at FF. The mean is set by the
gated load-queue registers, whose branches are cell-heavy. Sign-off also
takes a different reference register than the flow, whose late arrival is
30 ps later at SS, which is the gap between the flow's -77 ps and
sign-off's -107 ps.

A tree with leaf clusters of 12 sinks within 20 um and repeaters every
40 um, in place of 20, 40 and 60, was tried at the tree stage alone to make
the port registers' branch cell-heavy. It gave the same setup WNS after
repair (-39.0 ps) with a larger TNS (-9,460 ps against -5,978 ps) and
latencies 15 ps longer, so it was not kept.

An ECO that took the surplus buffers off by slack (247 of them) failed in
its incremental global route (GRT-0703 after reading the routed database)
and was not kept. The next pass needs the store's port registers on a
branch whose corner ratio matches the mean's, and hold repair on extracted
parasitics after detailed routing.

The other figures: 133.3 mW on the workload at TT, static drop 1.15% on
VDD and 1.16% on VSS against the store's 1.0% share (highest at the banks'
clock delay buffers), 13 pins over the 320 ps slew limit. Gate-level
simulation, equivalence, the RTL proof, crossings, power, DRC, LVS, routing
and every clock check passed.
