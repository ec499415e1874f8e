Run 28: the release 1.1 candidate's remaining checks
====================================================

Run 27 stopped before the top's DRC, LVS and routing checks, and left
``runs/signoff.csv`` with release 1.0's figures. This run judged the same
top (final DEF md5 0822f467, the layout of HEAD built in ``build/`` at
141fdd2's flow) with every layout check, alone on the machine, and wrote the
top's figures with ``--record``::

    signoff run signoff/nat_top.toml -j 14 --record \
      --only size,placement,slack,power,ir,drc,lvs,routing,antenna,clocks,sdc,constrained,exceptions,electrical,parasitics,corners

A release run takes no ``--only``, so this run used the ordinary bars.
The slice's sign-off folder was run 27's (the released slice), so each
slice counts with its own 46.72 mW. The run took 81 minutes::

    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 92 s
    PASS  electrical   13 of 13 items passed, 1786 s
    PASS  parasitics   3 of 3 items passed, 1797 s
    PASS  power        4 of 4 items passed, 1800 s
    PASS  slack        42 of 42 items passed, 1806 s
    PASS  corners      11 of 11 items passed, 1806 s
    PASS  ir           2 of 2 items passed, 3532 s
    PASS  drc          3 of 3 items passed, 4044 s
            note: the deck ran on 677 of the die's 3382 windows; --seed draws others
            note: 1313541 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 4500 s
    PASS  constrained  19 of 19 items passed, 4501 s
    PASS  clocks       16 of 16 items passed, 4501 s
    PASS  sdc          21 of 21 items passed, 4502 s
    PASS  lvs          7 of 7 items passed, 4799 s
    PASS  routing      6 of 6 items passed, 4858 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=82085 die_area_um2=3.3498e+05 core_area_um2=2.1407e+05 cell_area_um2=23555
      wire_length_um=2.7686e+06 power_mw=416.95 period_ns=0.833 setup_slack_ns=0.058046
      hold_slack_ns=0.011968

Together with run 27 every check of the top has passed on this layout once,
apart from ``levels`` and ``goals``, which neither run reached, and never in
one whole run with the release bars. The IR check read the same drops as
run 27 (6.95 mV on VDD, 6.82 mV on VSS).

With this run's ``report.json`` the drop at clock buffers over both levels
(``make levels-ir``) could run::

    PASS clock/VDD/nat_slice    1.93% at g_slice[5].u_slice/clkbuf_leaf_8_clk_macro, at most 2%
    PASS clock/VSS/nat_slice    1.68% at g_slice[1].u_slice/clkbuf_2_1__f_clk_macro, at most 2%
    PASS clock/VDD/nat_top      0.91% at clkbuf_13_27__f_clk (5.07 mV), at most 2%
    PASS clock/VSS/nat_top      0.93% at clkbuf_21_0__f_clk (5.20 mV), at most 2%
    PASS rail/VDD               1.94% at g_slice[5].u_slice/rebuffer643 (10.88 mV), at most 3%
    PASS rail/VSS               1.68% at g_slice[1].u_slice/clkbuf_2_1__f_clk_macro (9.41 mV), at most 3%

The slice's buffers and the rails read as in run 18. The top's clock
buffers read 0.91% and 0.93% against 0.87% and 0.89%, a fourth figure
over release 1.0's, which confirms that the candidate is not released.
