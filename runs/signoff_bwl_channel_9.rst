Channel sign-off, run 9
=======================

``signoff run signoff/bwl_channel.toml``, started by ``make signoff`` in the
run of runs/make_signoff_5.rst (commit f9d8de9, from an empty build folder),
on the channel that it built (channel routing 8). The channel's flow has not
changed since the fourth make signoff, and its database and every figure
came out as in run 8::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bwl_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ===========  ===========
figure                             run 8        run 9
=================================  ===========  ===========
setup slack, slow                  +1.0 ps      +1.0 ps
hold slack, fast                   +3.4 ps      +3.4 ps
worst clock-pin slew (TT)          35.9 ps      35.9 ps
clock skew                         71 ps        71 ps
port skew, SS (limit 45.5 ps)      31.9 ps      31.9 ps
static drop, worst rail            0.35%        0.35%
DRC markers judged                 0            0
power (assumed SRAM power)         54.7 mW      54.7 mW
placed cells                       38,218       38,218
=================================  ===========  ===========

The mutants check keeps its seven survivors (93.3% of all, 75% of control
mutants), within its bars; coverage is 99.1% of lines and 98.6% of
branches. The setup margin stays thin at +1.0 ps.

The channel's ECO stopped once more with DRT-1231 at
u_octave_interpolator/pair_sum[48]$_DFF_P_/SI and routed at the second try,
as in the three make runs before.
