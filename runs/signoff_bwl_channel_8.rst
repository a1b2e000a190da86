Channel sign-off, run 8
=======================

``signoff run signoff/bwl_channel.toml``, started by ``make signoff`` in the
run of runs/make_signoff_4.rst (commit 8b94c88, from an empty build folder),
on the channel that it built. The channel's flow takes none of the top's new
trunk steps, and its database and every figure came out as in run 7::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bwl_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ===========  ===========
figure                             run 7        run 8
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

The channel's ECO stopped once more with DRT-1231 at
u_octave_interpolator/pair_sum[48]$_DFF_P_ and routed at the second try, as
in the two make runs before.
