Top level, first pass through routing
=====================================

The top was built on the partitions' routed views: check_proc's, which
passed sign-off, and the store's, which misses setup on its inputs.

=============================  ==========  ===========  =========  =========
Stage                          Setup SS    Setup TNS    Hold FF    Overflow
=============================  ==========  ===========  =========  =========
after the tree, repaired       -51.9 ps    -1,174 ps    -1.3 ps    -
global route, before repair    -162.6 ps   -1,596 ps    -55.7 ps   0
global route, repaired         -79.2 ps    -1,297 ps    +4.7 ps    0
=============================  ==========  ===========  =========  =========

Global routing used 6.7% of the resources with no overflow on any layer.
The worst paths after the tree start at m_axis_tready and rd_valid, whose
registers took chains of hold buffers, since a top input may change at the
clock edge (minimum delay 0) and the top's port registers spread over
103 ps at SS (364 to 467 ps of insertion)::

    m_axis_tready  u_output_stage.beat_select[10]_reg   -51.9 ps
    m_axis_tready  u_output_stage.u_data_gate.u_icg     -51.2 ps
    rd_valid       u_input_stage.cut_flags[3]_reg       -47.4 ps

The spread comes from the clock gates: the output stage's row buffers sit
behind 34 gates and arrive about 100 ps after the free registers, and the
tree builder's delay buffers balance the two only coarsely. On the
partitions' placed views, leaf clusters of 20 sinks within 40 um had taken
setup after the tree from -190 ps to -42 ps, against 30 within 60 um.

Detailed routing left 5,094 violations after its first iteration (27
minutes on six threads), 666 after the second and 32 after the fourth, and
then held between 25 and 35 for the remaining 60 iterations. Every second
iteration works on the stubborn tiles, and the last ones took over 20
minutes each, so the route stage took 4 hours 13 minutes in all. It ended
with 29 DRC markers and no antenna violation.

=============================  ==========  ===========  =========  =====
Stage                          Setup SS    Setup TNS    Hold FF    DRC
=============================  ==========  ===========  =========  =====
detailed route, extracted      -54.4 ps    -1,069 ps    -11.8 ps   29
=============================  ==========  ===========  =========  =====

The hold misses (TNS -950 ps at FF) appeared only with the extracted
routes, after the last hold repair at global route. The port registers'
clocks now spread over 95 ps at SS (302 to 398 ps). The next pass caps the
top's iterations, reads where the 29 markers lie, and clears them and the
hold misses by an ECO on the routed database.

Sign-off's whole run on the routed top, with the partitions as their
abstracts and timing views, found::

    OPEN  slack        33 of 36 items passed, 102 s
    OPEN  clocks       13 of 16 items passed, 232 s
    OPEN  routing      3 of 8 items passed, 723 s
    OPEN  ir           0 of 2 items passed, 752 s
    OPEN  lvs          6 of 7 items passed, 784 s

- Setup -70.0 ps at SS (34 endpoints, TNS -1.58 ns), worst from
  m_axis_tready into the output stage's beat select; hold -7.9 ps at FF on
  13 scan inputs of the m_axis_tdata registers.
- Port register skew 57.3 ps against 45.5 ps, and one clock pin at 80.8 ps
  of slew at TT.
- 29 rule violations and one short (VDD to fix_data[88], M5), all along
  the store's north edge at y = 100 um, where the top's wires reach the
  store's pins beside its supply straps. LVS finds the same short.
- Static drop 6.19% on VDD and 5.67% on VSS against the top's 1.5% share,
  highest over the store, which draws its 16 banks through the top's M7
  grid.
- 17 pins over the slew limit, 31 unread control inputs not yet listed as
  allowed, and the control reset's first stages feeding more than one
  flip-flop.

Gate-level simulation, equivalence, the RTL proof, placement, macros,
grid, power and coverage passed. Mutants, DRC and the levels check had not
finished when this record was written.

The project's flat timing on every level's final netlist and parasitics
gives, in functional mode, setup -46.9 ps at SS and hold -51.8 ps at FF
(TNS -9,888 ps), the worst across a partition edge -29.4 ps at the store's
ld_ inputs, and in shift mode hold -51.8 ps at FF. Each check processor's
register-file write data misses hold by 30.5 ps in the flat run, where the
block alone passes. The targets script stops on the routed top, because
OpenROAD's Tcl gives no access to a routed wire's shapes, so its layer
check fails there. Its other figures, from the clock-tree database, were:

- 121,414 placed cells (+2.0% on 119,000) and SLVT 0% at every level.
- The partitions' port registers arrive 23 to 34 ps (check processors) and
  65 ps (store) after the top's facing registers at SS, against 30 ps.
