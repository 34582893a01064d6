Partition hold budget of 40 ps
==============================

The first whole sign-off timing run on check_proc's routed database agreed
with the flow to a tenth of a picosecond: setup -30.4 ps at SS, 113 of 4,320
endpoints, every one a lane input. Sign-off's worst path::

    0.8090    0.9603 ^ input external delay
    0.0350    0.9978 ^ hold2526/Y (BUFx2_ASAP7_75t_R)
    0.0212    1.0190 ^ hold2418/Y (BUFx12f_ASAP7_75t_L)
   -0.0215    0.9887   library setup time
             -0.0304   slack (VIOLATED)

Hold repair at FF had put a BUFx2 ahead of each input buffer, which costs
35 ps at SS but only 15 ps at FF. The outputs of the same block held 46 ps
beyond their -15 ps budget at FF::

    fix_data[18] (output)                  97.89  144.42   46.53 (MET)

So the partition budget now splits hold as setup was split before: every
output must hold for 40 ps after the mean clock arrival and an input may
change 40 ps after it at the earliest. The SDCs of both partitions and both
modes, and their sign-off port entries, changed together. Flat timing checks
the real boundary.

==========================  ==============  ==============  =============
After the tree, SS and FF   Setup WNS       Setup TNS       Hold WNS
==========================  ==============  ==============  =============
check_proc, 15 ps           -52.1 ps        -3,466 ps       +4.6 ps
check_proc, 40 ps           -20.9 ps        -20.9 ps        +4.6 ps
symbol_store, 15 ps         -103.8 ps       -20,102 ps      +1.3 ps
symbol_store, 40 ps         -39.2 ps        -5,978 ps       +1.3 ps
==========================  ==============  ==============  =============

check_proc's one miss at 40 ps is scan_in[0] into a scan input, which the
flow times because it leaves scan enable free for hold repair. Sign-off's
functional mode holds scan enable at 0, where that path does not exist.

The store's inputs still miss by up to 39 ps. Its registers are clocked
250 to 280 ps after the clock pin, so the 5% derate, which the reference
pin of the input delays gets no common-path credit for, costs about 25 ps,
and one hold buffer of 34 ps is left on each fix_data input.
