Channel sign-off, run 7
=======================

``signoff run signoff/bwl_channel.toml``, started by ``make signoff`` in the
run of runs/make_signoff_3.rst (commit be62c84, from an empty build folder),
on the channel that it built. The channel's database came out as in the
second make signoff, and so did every figure::

  PASS  drc          3 of 3 items passed, 568 s
  PASS  ir           2 of 2 items passed, 736 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bwl_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the channel's first SIGNOFF PASS inside ``make signoff``. Run 6 was
OPEN on its record only, and its record run then passed outside the make
run. The 18 figures of runs/signoff.csv match within the specification's
record tolerance.

=================================  ===========  ===========
figure                             run 6        run 7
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

The mutants check keeps seven survivors at this level (93.3% of all, 75% of
control mutants), within its bars. The setup margin stays thin at +1.0 ps.
