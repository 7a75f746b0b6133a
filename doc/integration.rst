..
   ===========================================================================
   integration.rst : integration notes for chip assembly
   ===========================================================================

================================
Moers-LENC integration notes
================================

1. Placement in the chip
========================

One ``lenc`` serves the 6 GHz radio. The block is a flat hard macro with
its signal pins on M4 to M7 and its supply pins on M9. The table below
gives the pin sides.

.. table:: Pin sides

   ======== ================================================================
   edge     pins
   ======== ================================================================
   west     clocks, resets, din_*, desc_*, axi_*, scan_*, test_mode
   east     stream0_* to stream3_*
   north    llr_in, over the bank rows
   south    llr_out, in the same bit order as llr_in
   ======== ================================================================

2. Clocks
=========

clk_reg must be divided by two from clk_core outside the block, with its
rising edges aligned with every other rising edge of clk_core. The two
clocks are timed as synchronous inside the block. The arrivals at the
two clock ports may differ by at most the skew given in the constraints
(constraints/lenc_func.sdc), and chip timing must check that bound,
because the block's timing model has no arc for a path between two
internal registers.

3. Resets
=========

rst_core_n and rst_reg_n are asynchronous and active low. Each must
stay low for at least four cycles of its clock with the clock running.
A domain enters reset on the third rising edge of its clock after its
pin falls and leaves it on the third rising edge after the pin rises.
At power-up, the neighbours must ignore the block's handshake outputs
until both resets have been held for four cycles, because the reset
flops take those cycles to reach a known state.

A reset of the core alone discards the PPDU in flight and every
outstanding codeword request. Upstream must then drop its own copies of
those requests and restart with new descriptors.

4. Data interface conditions
============================

The block requests information bits codeword by codeword on din_req and
encodes symbol by symbol. Upstream must meet the conditions below.

* It answers the requests in order, each with the codeword's K - shrt_c
  information bits, starting in a new 64-bit word.
* It sends no word of a request before that request's handshake.
* It keeps the information bits of the unfinished codeword of every
  user (up to 16 x 1,620 bits), because a codeword that straddles a
  symbol boundary is requested again in the next symbol.
* It tags every word with the user of its request on din_user.

5. Descriptors
==============

The descriptors of a PPDU are accepted only after the previous PPDU has
left the stream outputs. The transmit front end should therefore expect
a gap of about one symbol time between PPDUs that follow each other
closely.

6. Stream outputs
=================

Each stream in use delivers 980 words per symbol. A stream that a
front end keeps not ready stops the other streams after at most one
further symbol, because the bank halves are shared. A stream that no
user of the PPDU holds delivers nothing for that PPDU.

7. Test
=======

Scan uses 16 chains. Chains 0 to 14 are clocked by clk_core and chain
15 by clk_reg. In shift mode (test_mode = 1, scan_en = 1) both clock
ports carry the 200 MHz scan clock.
