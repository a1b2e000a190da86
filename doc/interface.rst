Owasco-BWL interface
====================

``bwl_top`` has a sample input on the west edge, a sample output on the east
edge and a register port on the south edge. The sample ports run on clk_dsp,
the register port on clk_reg. This page gives everything that can be seen at
these ports, fully enough to build a testbench from.

Ports
-----

================  ===  =====  =====  ========  ==========================================
port              dir  width  edge   clock     function
================  ===  =====  =====  ========  ==========================================
clk_dsp           in   1      south            sample clock, 1.1 GHz
clk_reg           in   1      south            register clock, at most 50 MHz
rst_dsp_n         in   1      south            clk_dsp domain reset, asynchronous, low
rst_reg_n         in   1      south            clk_reg domain reset, asynchronous, low
adc_data          in   320    west   clk_dsp   channel c, sample s at [80c+10s +: 10]
acq_data          out  512    east   clk_dsp   channel c, sample s at [128c+16s +: 16]
acq_valid         out  4      east   clk_dsp   bit c: channel c's word is good
reg_req           in   1      south  clk_reg   request, four-phase
reg_write         in   1      south  clk_reg   1 write, 0 read
reg_addr          in   16     south  clk_reg   word address
reg_wdata         in   32     south  clk_reg   write data
reg_ack           out  1      south  clk_reg   acknowledge, four-phase
reg_err           out  1      south  clk_reg   access refused, valid with reg_ack
reg_rdata         out  32     south  clk_reg   read data, valid with reg_ack
scan_en           in   1      south  both      scan shift enable
scan_in           in   20     south  both      chain inputs
scan_out          out  20     south  both      chain outputs
================  ===  =====  =====  ========  ==========================================

Sample s = 0 is the first in time. Samples are two's complement, 10 bits in
and 16 bits out, with a gain of 32 (an ADC code of 1 becomes 32 at the
output) in both the bypass and the limiter path.

Scan chains 0 to 15 are the partitions' chains (channel c owns chains 4c to
4c+3), chains 16, 18 and 19 are the top's clk_dsp chains and chain 17 its
clk_reg chain.
With scan_en low the chains are not used and scan_out is don't care.

Register port protocol
----------------------

An access is a four-phase handshake on clk_reg:

#. The host drives reg_write, reg_addr and reg_wdata no later than the
   clk_reg edge at which it raises reg_req. They stay stable while reg_req
   is high.
#. The block raises reg_ack, with reg_err and reg_rdata valid, and holds them
   while reg_req is high.
#. The host lowers reg_req.
#. The block lowers reg_ack. The next request waits for reg_ack to be low.

reg_rdata is 0 for writes and for refused accesses. An access that is
refused (reg_err high) has no effect.

Register map
------------

Addresses are word addresses. Channel c is 0 to 3.

======================  ===========  ======  =========  ==================================
address                 name         access  domain     content
======================  ===========  ======  =========  ==================================
0x0000                  ID           RO      clk_reg    0x4257_4C01
0x0001                  STATUS       RO      clk_dsp    [3:0] applied enable and [7:4]
                                                        acq_valid per channel, as in the
                                                        cycle in which the clk_dsp side
                                                        takes the request, [31:8] 0
0x0002                  APPLY        WO      clk_dsp    [3:0] channel mask, [31:4] ignored
0x0010 + 2c             CONFIG c     RW      clk_reg    shadow settings, layout below
0x0011 + 2c             APPLIED c    RO      clk_dsp    applied settings, same layout
0x1000 + 0x100 * c + a  COEF c       RW      clk_dsp    coefficient half-word a (0 to 255)
======================  ===========  ======  =========  ==================================

Every other address is unmapped.

CONFIG and APPLIED layout:

=======  ==============  =====  ==========================================
bits     field           reset  meaning
=======  ==============  =====  ==========================================
0        enable          0      1 limiter on, 0 bypass
3:1      rate            0      0 to 4 (20, 10, 5, 2.5, 1.25 MHz)
5:4      shape           0      coefficient shape 0 to 3
13:8     deskew_cycles   0      0 to 63 cycles
18:16    deskew_samples  0      0 to 7 samples
=======  ==============  =====  ==========================================

Other bits are ignored on write and read as 0.

Coefficients
~~~~~~~~~~~~

Each channel has a coefficient memory of 128 words of 64 bits. Shape s uses
words 32s to 32s+31. Bits [16l+15:16l] of word 32s+i hold coefficient
``c[l*P + i]`` for lane l = 0 to 2, where P is 16 for a rate-0 shape (96
taps) and 32 for a shape used at rates 1 to 4 (192 taps). A rate-0 shape
uses words 32s to 32s+15 only. Bits [63:48] are stored and read back but
not used by the filter. A partition built with four FIR lanes (LANES = 4)
uses them for lane 3, and its shapes have 128 taps at rate 0 and 256 at
rates 1 to 4.

COEF half-word ``a = 2w + h`` is the low (h = 0, lanes 0 and 1) or high
(h = 1, lane 2 and bits [63:48]) half of word w. A write of a low half goes
to a holding register of the channel. A write of a high half writes the whole
word: the new high half and the holding register as the low half. A read of
either half returns that half of the stored word. So a word is written as
its low half and then its high half.

Refused accesses
----------------

reg_ack rises with reg_err high and nothing changes for:

* an unmapped address;
* a write to ID, STATUS or APPLIED, or a read of APPLY;
* a CONFIG write with a rate of 5, 6 or 7 (the whole write is refused);
* a COEF access while that channel's applied enable is 1, which covers a
  limiter that is running and one whose start is waiting for the wrap;
* any access to a clk_dsp register (STATUS, APPLY, APPLIED, COEF) while the
  clk_dsp domain is in reset, or that a clk_dsp reset interrupts.

APPLY
-----

APPLY with mask bit c set copies CONFIG c into the clk_dsp side of channel c.

* A stop (enable 0) takes effect on arrival. The bypass path is selected,
  the limiter stops and COEF access to the channel is allowed.
* A start (enable 1) selects the limiter path and refuses COEF access at
  once. The partition restarts with the new rate and shape at its next phase
  counter wrap, at most 256 clk_dsp cycles later. APPLY with enable 1 on a
  running channel restarts it the same way.
* The deskew settings take effect on arrival.
* Channels whose mask bit is 0 are not disturbed. A mask of 0 is accepted
  and does nothing.

reg_ack for APPLY rises after the clk_dsp side has taken the settings, so a
COEF access that follows a stop is always accepted and one that follows a
start is always refused.

acq_valid
---------

acq_valid[c] is high when acq_data of channel c carries good samples.

* In reset of clk_dsp it is low. acq_data is 0 whenever acq_valid is low.
* In bypass it rises once the pipeline has carried the first word captured
  after reset or after APPLY to the output, through the deskew.
* When limiting it is low from APPLY until the first output that depends on
  no sample from before the restart, and high after that.
* The deskew delays acq_valid exactly as it delays the data, and APPLY
  clears the delayed copy. With a sample shift of 1 to 7, acq_valid needs
  both the current and the previous deskewed word to be good.

The time from APPLY to acq_valid at each rate is in the fill table of the
specification.

Resets
------

Both resets are asynchronous active-low pins, synchronized inside the block.
Each domain's registers take their reset values on the third rising edge of
its clock after the pin falls, and reg_ack is low from the second. A request
first seen at the second edge counts as high in reset. Each domain leaves
reset on the fourth rising edge of its clock after the pin rises (two
synchronizer stages and two ordinary flops), and the channel partitions
follow two clk_dsp edges later in both directions. A release inside the
setup window of an edge can add one edge. "In reset" below means the
domain's logic, so a clk_reg request that is already high at that fourth
edge counts as high in reset.

rst_dsp_n must rise while clk_dsp and clk_reg run. The clk_dsp side of the
register port takes no request until it has seen the clk_reg side's report
of the reset. If clk_dsp starts only after that report has ended, no
STATUS, APPLY, APPLIED or COEF access is answered until rst_dsp_n is pulsed
again with both clocks running, and the port takes no other access while
such an access waits.

After a clk_dsp reset the first good word in bypass is the one presented on
adc_data in the first cycle out of reset, and it reaches acq_data five cycles
later. After an APPLY the bypass output is good again seven cycles plus the
deskew after the clk_dsp side took the APPLY, one more with a sample shift.

=========================  ===============================================
event                      result
=========================  ===============================================
rst_dsp_n alone            applied settings return to their reset values
                           (bypass, rate 0, shape 0, deskew 0), phase
                           counters and COEF holding registers clear to 0
                           and acq_valid is low. CONFIG shadows and
                           coefficient memories are kept
rst_reg_n alone            CONFIG shadows return to their reset values; the
                           channels run on their applied settings; reg_ack
                           is low and no access is taken during reset
access waiting on clk_dsp  ends with reg_ack and reg_err when clk_dsp
when rst_dsp_n falls       resets, however short the pulse
COEF write interrupted by  the word holds either its old or its new value
rst_dsp_n
APPLY interrupted by       refused with reg_err, and not executed after the
rst_dsp_n                  reset: the clk_dsp side takes a request only after
                           it has seen reg_req's crossing low
reg_req high at the last   that access is answered with reg_ack and reg_err
clk_reg edge in reset      after the reset, without effect; a request that
                           rises later is served normally
rst_reg_n during a         an access already passed to clk_dsp completes
clk_dsp access             there with the values it carried, and the host
                           sees reg_err; read APPLIED to learn the outcome
=========================  ===============================================
