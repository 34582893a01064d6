Runs
====

Each row is one run of the flow at SS (909 ps, 27 ps uncertainty, 5% OCV)
with hold at FF, in the order they were made. Slack is in ps, area is cell
area without macros, taps and fill. A dash is a figure the run did not
reach. The records beside this table give the cause and fix of each run
that decided something.

==============  ==========  ==========  ===========  =========  ========  =====  =========  ==========================
Level           Stage       Setup WNS   Setup TNS    Hold WNS   Overflow  DRC    Area um2   Record
==============  ==========  ==========  ===========  =========  ========  =====  =========  ==========================
check_proc      place       -174        -22,315      -          -         -      3,224      placement_trial.rst
symbol_store    place       -269.5      -44,986      -          -         -      3,377      placement_trial.rst
symbol_store    place       -86.6       -1,969       -          -         -      3,503      placement_trial.rst
gldpc_decoder   place       -55         -88          -          -         -      1,583      placement_trial.rst
check_proc      finish      -229.0      -37,830      +8.4       0         0      3,257      routed_check_proc_first.rst
check_proc      place       +11.3       0            -          -         -      3,169      placement_closure.rst
symbol_store    place       +10.9       0            -          -         -      3,268      placement_closure.rst
symbol_store    place       +10.6       0            -          -         -      3,000      placement_closure.rst
check_proc      cts         -111.1      -9,615       +13.9      -         -      3,266      cts_port_hold.rst
check_proc      cts         -34.1       -3,293       +6.3       -         -      3,258      cts_port_hold.rst
check_proc      finish      -30.5       -2,916       +5.3       0         0      3,259      routed_check_proc.rst
gldpc_decoder   place       +65.3       0            -          -         -      1,596      placement_top.rst
gldpc_decoder   place       +43.3       0            -          -         -      1,594      placement_top.rst
symbol_store    cts         -98.1       -20,079      +0.1       -         -      -          route_symbol_store_first.rst
symbol_store    route       -           -            -          >0        -      -          route_symbol_store_first.rst
check_proc      cts         -52.1       -3,466       +4.6       -         -      3,247      partition_hold_budget.rst
symbol_store    cts         -103.8      -20,102      +1.3       -         -      3,320      partition_hold_budget.rst
check_proc      cts         -20.9       -21          +4.6       -         -      3,236      partition_hold_budget.rst
symbol_store    cts         -39.2       -5,978       +1.3       -         -      3,286      partition_hold_budget.rst
check_proc      finish      +2.8        0            +0.5       0         0      3,243      signoff_check_proc.rst
symbol_store    finish      -77.0       -16,516      +0.6       0         0      3,424      signoff_symbol_store.rst
gldpc_decoder   cts         -51.9       -1,174       -1.3       -         -      1,865      route_top_first.rst
gldpc_decoder   route       -79.2       -1,297       +4.7       0         -      -          route_top_first.rst
gldpc_decoder   finish      -54.4       -1,069       -11.8      0         29     1,909      route_top_first.rst
check_proc      eco_b       +3.3        0            -4.7       -         0      3,243      revision_b_eco.rst
gldpc_decoder   eco_b       -           -            -          -         -      -          revision_b_eco.rst
symbol_store    eco         -53.3       -8,670       +4.6       -         0      -          eco_stage_store.rst
gldpc_decoder   route       -91.4       -1,842       -39.4      0         0      1,903      route_top_clearance.rst
symbol_store    cts         -25.3       -7,130       +1.9       -         -      3,299      store_port_branches.rst
symbol_store    route       -58.5       -15,449      +0.9       0         0      3,355      store_port_branches.rst
symbol_store    eco         -50.1       -11,827      -5.2       -         0      3,367      store_port_branches.rst
check_proc      route       -15.7       -16          -1.4       0         0      3,239      check_proc_context.rst
check_proc      finish      +4.9        0            +5.2       0         0      3,243      check_proc_context.rst
symbol_store    cts         -48.5       -7,822       +1.9       -         -      3,304      store_target_offset.rst
symbol_store    route       -42.1       -963         -15.6      0         0      -          store_target_offset.rst
symbol_store    eco         -81.7       -15,390      +1.0       -         0      3,390      store_target_offset.rst
gldpc_decoder   cts         -0.7        -1           +1.8       -         -      -          rebuild_a26c95c.rst
gldpc_decoder   route       -9.4        -13          -15.8      0         0      -          rebuild_a26c95c.rst
gldpc_decoder   eco         -22.1       -190         +3.3       -         0      1,978      rebuild_a26c95c.rst
check_proc      eco         +4.9        0            +5.2       -         0      3,243      store_eco_route.rst
symbol_store    route       -15.9       -319         -2.2       0         0      3,323      store_eco_route.rst
symbol_store    eco         -28.0       -1,122       +4.5       -         0      3,344      store_eco_route.rst
check_proc      eco         +4.9        0            +4.7       -         0      3,243      store_eco_route.rst
gldpc_decoder   cts         -5.4        -8           +1.7       -         -      1,933      top_port_groups.rst
check_proc      eco_b       +5.3        0            +4.7       -         0      3,244      revision_b_eco.rst
gldpc_decoder   cts         -12.1       -12          -4.7       -         -      1,952      top_reset_group.rst
gldpc_decoder   cts         -18.8       -19          -4.4       -         -      1,951      top_reset_group.rst
gldpc_decoder   route       +16.2       0            -16.3      0         1      2,066      top_reset_group.rst
check_proc      route       -24.8       -50          +2.7       0         0      3,241      release_1_0.rst
check_proc      eco         +4.9        0            +4.7       -         0      3,243      release_1_0.rst
symbol_store    route       -29.0       -719         +0.5       0         0      3,313      release_1_0.rst
symbol_store    eco         -29.5       -1,051       +4.4       -         0      3,330      release_1_0.rst
gldpc_decoder   cts         -25.6       -80          -9.6       -         -      1,974      release_1_0.rst
gldpc_decoder   route       +17.7       0            -42.3      0         0      2,020      release_1_0.rst
gldpc_decoder   cts         -8.4        -27          -6.4       -         -      1,956      top_clock_estimates.rst
gldpc_decoder   route       -17.7       -45          -22.1      0         0      2,064      top_clock_estimates.rst
gldpc_decoder   cts         -24.4       -78          -10.6      -         -      1,985      top_clock_estimates.rst
gldpc_decoder   eco         +17.8       0            -5.2       -         0      2,032      top_eco_full_route.rst
gldpc_decoder   cts         -52.4       -246         -9.6       -         -      1,965      top_eco_full_route.rst
gldpc_decoder   route       -6.1        -10          -27.1      0         0      2,083      top_eco_full_route.rst
gldpc_decoder   eco         +8.1        0            +2.8       -         0      2,138      top_eco_full_route.rst
gldpc_decoder   eco         +8.5        0            +2.7       -         0      2,138      top_eco_full_route.rst
check_proc      eco         +4.9        0            +4.7       -         0      3,243      release_run_2.rst
symbol_store    route       -25.5       -722         -7.8       0         1,735  3,422      release_run_2.rst
symbol_store    eco         -38.2       -993         +1.7       -         0      3,440      release_run_2.rst
gldpc_decoder   cts         +9.1        0            -0.5       -         -      1,922      release_run_2.rst
gldpc_decoder   route       -19.7       -94          +3.9       0         -      -          release_run_2.rst
gldpc_decoder   eco         +7.4        0            -2.7       -         0      2,106      release_run_2.rst
gldpc_decoder   eco         +6.0        0            +1.9       -         0      2,126      release_run_2.rst
check_proc      eco_b       +5.5        0            +4.7       -         0      3,244      release_run_2.rst
gldpc_decoder   eco_b       -46.4       -1,572       -18.3      -         0      2,140      release_run_2.rst
gldpc_decoder   eco         +2.5        0            -3.0       -         0      2,125      top_port_register_offset.rst
gldpc_decoder   cts         -23.9       -26          +1.2       -         -      1,900      release_run_3.rst
gldpc_decoder   route       -171.7      -7,959       -6.7       0         420    2,181      release_run_3.rst
gldpc_decoder   eco         -16.0       -74          +4.8       -         0      2,220      release_run_3.rst
gldpc_decoder   eco_b       -13.6       -53          +5.1       -         0      2,257      release_run_3.rst
gldpc_decoder   cts         -58.0       -201         +1.4       -         -      -          release_run_3.rst
gldpc_decoder   route       -40.6       -80          -12.8      0         436    2,067      release_run_3.rst
gldpc_decoder   eco         -47.7       -234         -7.6       -         0      2,102      release_run_3.rst
gldpc_decoder   cts         +0.4        0            +2.1       -         -      1,937      top_gate_placement.rst
gldpc_decoder   route       +13.5       0            -10.6      0         414    2,096      top_gate_placement.rst
gldpc_decoder   eco         +11.2       0            -3.3       -         0      2,136      top_gate_placement.rst
gldpc_decoder   eco_b       -105.8      -581         -5.2       -         0      2,173      revision_b_eco.rst
gldpc_decoder   eco         +14.2       0            -2.5       -         0      2,136      top_eco_second_pass.rst
gldpc_decoder   eco         +41.7       0            -2.3       -         0      -          top_eco_second_pass.rst
gldpc_decoder   eco_b       -2.6        -10          -3.6       -         0      -          revision_b_eco.rst
gldpc_decoder   eco_b       +42.1       0            -3.4       -         0      -          revision_b_eco.rst
check_proc      eco_b       +6.0        0            +4.8       -         0      -          revision_b_eco.rst
gldpc_decoder   eco         +9.8        0            +4.1       -         0      -          top_partition_input_hold.rst
gldpc_decoder   eco         +14.9       0            +2.7       -         0      -          top_partition_input_hold.rst
check_proc      finish      +7.6        0            +4.7       0         0      3,243      release_run_5.rst
symbol_store    finish      -7.1        -262         +1.2       0         0      3,368      release_run_5.rst
gldpc_decoder   eco         +23.7       0            +3.1       -         0      -          release_run_5.rst
gldpc_decoder   finish      +34.8       0            +2.9       0         0      2,150      release_run_5.rst
check_proc      eco_b       +6.0        0            +4.8       -         0      -          release_run_5.rst
gldpc_decoder   eco_b       +34.8       0            +2.3       -         0      2,185      release_run_5.rst
symbol_store    route       -124.3      -1,164       -28.0      0         -      -          release_run_6.rst
check_proc      finish      +7.7        0            +5.1       0         0      3,244      release_run_6.rst
symbol_store    finish      -89.7       -11,430      +1.5       0         0      3,618      release_run_6.rst
gldpc_decoder   eco         +2.0        0            -5.3       -         0      2,174      release_run_6.rst
gldpc_decoder   finish      -6.1        -7           -5.3       0         0      2,174      release_run_6.rst
gldpc_decoder   eco         +5.3        0            +1.2       -         0      -          release_run_6.rst
gldpc_decoder   finish      -3.3        -5           +1.2       0         0      2,175      release_run_6.rst
check_proc      eco_b       +7.6        0            +5.1       -         0      3,245      release_run_6.rst
gldpc_decoder   eco_b       +5.3        0            -4.4       -         0      2,210      release_run_6.rst
symbol_store    eco         -52.5       -3,451       +0.7       -         0      -          release_run_7.rst
symbol_store    eco         -15.6       -473           +0.2       -         0      -          release_run_7.rst
gldpc_decoder   eco         -0.5        -1             +1.2       -         0      -          release_run_7.rst
check_proc      finish      +7.5        0            +4.9       0         0      3,243      release_run_7.rst
symbol_store    finish      -6.1        -283         +3.4       0         0      3,402      release_run_7.rst
gldpc_decoder   eco         +26.8       0            +2.6       -         0      2,140      release_run_7.rst
gldpc_decoder   finish      +27.8       0            +2.6       0         0      2,140      release_run_7.rst
check_proc      eco_b       +8.0        0            +4.9       -         0      3,245      release_run_7.rst
gldpc_decoder   eco_b       +26.4       0            -1.6       -         0      2,175      release_run_7.rst
symbol_store    eco         -9.8        -263         +3.9       -         0      3,325      release_run_8.rst
check_proc      finish      +7.5        0            +4.9       0         0      3,243      release_run_8.rst
symbol_store    finish      -9.9        -270         +3.9       0         0      3,325      release_run_8.rst
gldpc_decoder   eco         +33.7       0            +1.9       -         0      2,143      release_run_8.rst
gldpc_decoder   finish      +29.3       0            +0.1       0         0      2,143      release_run_8.rst
check_proc      eco_b       +8.0        0            +4.9       -         0      3,245      release_run_8.rst
gldpc_decoder   eco_b       +30.6       0            +2.3       -         0      2,179      release_run_8.rst
symbol_store    eco         -11.0       -409         +3.4       -         0      3,330      release_run_9.rst
check_proc      finish      +5.5        0            +2.0       0         0      3,243      release_run_9.rst
symbol_store    finish      -7.8        -187         +3.4       0         0      3,330      release_run_9.rst
gldpc_decoder   eco         +18.7       0            -7.6       -         0      2,154      release_run_9.rst
gldpc_decoder   finish      +18.7       0            -7.6       0         0      2,154      release_run_9.rst
check_proc      eco_b       +5.2        0            +2.1       -         0      3,244      release_run_9.rst
gldpc_decoder   eco_b       +20.6       0            -5.6       -         0      2,190      release_run_9.rst
symbol_store    eco         -6.3        -111         +2.2       -         0      3,330      release_run_10.rst
check_proc      finish      +5.5        0            +2.0       0         0      3,243      release_run_10.rst
symbol_store    finish      -5.9        -101         +2.2       0         0      3,330      release_run_10.rst
gldpc_decoder   eco         +25.6       0            +3.2       -         0      2,101      release_run_10.rst
gldpc_decoder   finish      +23.9       0            +3.2       0         0      2,101      release_run_10.rst
check_proc      eco_b       +5.1        0            +2.1       -         0      3,244      release_run_10.rst
gldpc_decoder   eco_b       +23.2       0            -0.0       -         0      2,137      release_run_10.rst
==============  ==========  ==========  ===========  =========  ========  =====  =========  ==========================

The top's placement rows rest on the partitions' placed views, whose clock
insertion delay comes from a tree built for the view alone, so they are
estimates. Its route row gives the timing at global route. The eco_b rows are revision
B's ECOs on revision A's final databases, the top's stopped in detailed
routing. In the sixth run, the store's route row is the first start's global
route, where the stage stopped, and the second pair of gldpc_decoder eco
and finish rows is the trial of commit 37a11fe on a copy of its route
stage. The seventh run's first three rows are trials of its ECO stage on
copies of the sixth run's route stages (T1, T2 and the top's T1, before
the threshold voltage swaps), its finish rows are sign-off's figures, and
the eco rows the stage's own. The eighth run's rows are the same kinds: its
finish rows are sign-off's figures and its eco rows the stages' own, the
store's timed from the register nearest both corners' means.
