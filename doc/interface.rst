..
   ===========================================================================
   interface.rst : ports, transfers and registers of lenc
   ===========================================================================

=====================================
Moers-LENC interface specification
=====================================

1. Overview
===========

The block ``lenc`` takes scrambled information bits from the transmit
front end, encodes them with the LDPC codes of IEEE 802.11, parses the
coded bits over spatial streams and 80 MHz frequency subblocks, and
delivers each OFDM symbol in LDPC tone-mapping order on four stream
outputs. A 256-bit LLR bus of the receive path passes through the block
with a latency of exactly two core cycles.

Every transfer uses a valid/ready handshake. A transfer completes on a
rising clock edge at which both valid and ready are high. A source holds
valid and its payload stable until the transfer completes, and a sink
may raise or lower ready at any time.

2. Ports
========

The ports are listed below by interface. Directions are seen from the
block. Every data and handshake port belongs to the clock named in its
row.

.. table:: Ports

   ==================== ===== ======= ======== ====================================
   port                 dir   width   clock    function
   ==================== ===== ======= ======== ====================================
   clk_core             in    1                core clock, 1.0 GHz
   clk_reg              in    1                register clock, 500 MHz, from clk_core
   rst_core_n           in    1                core reset, asynchronous, active low
   rst_reg_n            in    1                register reset, asynchronous, active low
   din_req_valid        out   1       clk_core codeword request valid
   din_req_ready        in    1       clk_core codeword request ready
   din_req_user         out   4       clk_core requested user
   din_req_codeword     out   15      clk_core requested codeword index
   din_valid            in    1       clk_core information word valid
   din_ready            out   1       clk_core information word ready
   din_data             in    64      clk_core information bits, first bit in bit 0
   din_user             in    4       clk_core user of the word
   desc_valid           in    1       clk_core descriptor valid
   desc_ready           out   1       clk_core descriptor ready
   desc_data            in    128     clk_core user descriptor (section 4)
   stream0_valid        out   1       clk_core stream 0 word valid
   stream0_ready        in    1       clk_core stream 0 word ready
   stream0_data         out   64      clk_core stream 0 word, four tones
   stream1_* .. 3_*     \-    \-      clk_core as stream 0
   llr_in               in    256     clk_core pass-through input (north edge)
   llr_out              out   256     clk_core pass-through output (south edge)
   axi_awvalid          in    1       clk_reg  write address valid
   axi_awready          out   1       clk_reg  write address ready
   axi_awaddr           in    8       clk_reg  write byte address
   axi_wvalid           in    1       clk_reg  write data valid
   axi_wready           out   1       clk_reg  write data ready
   axi_wdata            in    32      clk_reg  write data
   axi_wstrb            in    4       clk_reg  write byte strobes
   axi_bvalid           out   1       clk_reg  write response valid
   axi_bready           in    1       clk_reg  write response ready
   axi_bresp            out   2       clk_reg  write response, always OKAY (0)
   axi_arvalid          in    1       clk_reg  read address valid
   axi_arready          out   1       clk_reg  read address ready
   axi_araddr           in    8       clk_reg  read byte address
   axi_rvalid           out   1       clk_reg  read data valid
   axi_rready           in    1       clk_reg  read data ready
   axi_rdata            out   32      clk_reg  read data
   axi_rresp            out   2       clk_reg  read response, always OKAY (0)
   scan_en              in    1       both     scan shift enable
   test_mode            in    1                test mode, static
   scan_in              in    16      both     scan chain inputs
   scan_out             out   16      both     scan chain outputs
   ==================== ===== ======= ======== ====================================

The AXI4-Lite protection signals are not present. Scan chain 15 is
clocked by clk_reg and chains 0 to 14 by clk_core. In functional
operation scan_en and test_mode are held at 0. In the RTL the scan
outputs are tied to 0, and the chains are stitched in the layout.

3. Codes and coded bits
=======================

The block encodes the twelve LDPC codes of IEEE 802.11 (clause 19.3.11.7
and Annex F, the matrix prototypes). Each code has 24 columns of Z by Z
sub-matrices.

.. table:: Code parameters

   ============ ===== ===== ===== ===== ============ ==================
   code length  Z     rate  K     k_b   m_b          length code
   ============ ===== ===== ===== ===== ============ ==================
   648          27    1/2   324   12    12           0
   648          27    2/3   432   16    8            0
   648          27    3/4   486   18    6            0
   648          27    5/6   540   20    4            0
   1296         54    1/2   648   12    12           1
   1296         54    2/3   864   16    8            1
   1296         54    3/4   972   18    6            1
   1296         54    5/6   1080  20    4            1
   1944         81    1/2   972   12    12           2
   1944         81    2/3   1296  16    8            2
   1944         81    3/4   1458  18    6            2
   1944         81    5/6   1620  20    4            2
   ============ ===== ===== ===== ===== ============ ==================

The rate codes are 0 for 1/2, 1 for 2/3, 2 for 3/4 and 3 for 5/6. A
codeword of n bits consists of the K information bits followed by the
n - K parity bits.

Codeword c of a user has its own shortening, puncturing and repetition
counts. With the descriptor fields of section 4, they are

* shrt_c = shrt + 1 if c < shrt_extra, else shrt,
* punc_c = punc + 1 if c < punc_extra, else punc,
* rep_c = rep + 1 if c < rep_extra, else rep.

The last shrt_c information bits are shortened. They are zero for the
parity computation and are not transmitted, so upstream sends only the
first K - shrt_c information bits. The last punc_c parity bits are
punctured. The coded bits of codeword c are, in order:

1. information bits 0 to K - shrt_c - 1,
2. parity bits 0 to n - K - punc_c - 1,
3. rep_c repeated bits. With L = n - shrt_c - punc_c, repeated bit j is
   coded bit (j mod L) of items 1 and 2.

Codeword c therefore has cw_bits_c = n - shrt_c - punc_c + rep_c coded
bits. A user's coded bit stream is the concatenation of the coded bits
of its codewords 0 to codewords - 1.

4. Descriptors
==============

A PPDU is described by one descriptor for each of its users, given on
desc_data in ascending user order. The descriptor with the last bit set
closes the PPDU. The fields are listed below.

.. table:: Descriptor fields (desc_data)

   ========= ================ =========================================================
   bits      field            meaning
   ========= ================ =========================================================
   3:0       user             user index, 0 to 15
   4         last             last descriptor of the PPDU
   6:5       length           length code (section 3), 3 is invalid
   8:7       rate             rate code (section 3)
   23:9      codewords        number of codewords, 1 to 32,767
   34:24     shrt             shortened bits of every codeword
   49:35     shrt_extra       codewords 0 to shrt_extra - 1 have one more shortened bit
   59:50     punc             punctured bits of every codeword
   74:60     punc_extra       codewords 0 to punc_extra - 1 have one more punctured bit
   85:75     rep              repeated bits of every codeword
   100:86    rep_extra        codewords 0 to rep_extra - 1 have one more repeated bit
   102:101   stream_first     first spatial stream of the user
   104:103   stream_count     number of streams minus 1
   108:105   bpt              coded bits per tone: 1, 2, 4, 6, 8, 10 or 12
   110:109   sub_first        first 80 MHz subblock of the resource unit
   112:111   sub_count        number of subblocks minus 1
   122:113   tone_start       first data tone of the RU within its subblock, 0 to 979
   125:123   ru_size          data tones per subblock: 0 = 24, 1 = 48, 2 = 102,
                              3 = 234, 4 = 468, 5 = 980
   127:126   reserved         must be 0
   ========= ================ =========================================================

A PPDU is valid when every descriptor of it meets the rules below.

* User indices are strictly ascending within the PPDU.
* length is 0, 1 or 2, bpt is one of the listed values, ru_size is 0 to
  5, reserved is 0 and codewords is at least 1.
* shrt_extra, punc_extra and rep_extra are at most codewords.
* The largest shrt_c is less than K, and the largest punc_c is at most
  n - K.
* stream_first + stream_count is at most 3, and sub_first + sub_count is
  at most 3.
* A user with more than one subblock has ru_size 5 and tone_start 0.
* tone_start plus the RU's data tones is at most 980.
* For each stream and subblock, the users that hold both occupy
  disjoint tone ranges, in ascending tone order with ascending user
  index.

A PPDU is in flight from the transfer of its closing descriptor, when
the PPDU is valid, until it completes (section 8). desc_ready is high
when the block is out of reset, CTRL.ENABLE is 1 and no PPDU is in
flight. It falls in the cycle after the descriptor that closes a valid
PPDU and rises again in the cycle after the last word of that
PPDU's last symbol has been transferred on every stream in use. A
descriptor for any user that arrives while a PPDU is in flight therefore
waits. When the closing descriptor completes an invalid PPDU, the whole
PPDU is discarded, ERROR.DESC is set, no request is made for it and
desc_ready stays high. A CTRL.ENABLE write acts on desc_ready from the
second core edge after the clk_reg edge that completes it: desc_ready
changes after the first.

5. Symbols and the codeword requests
====================================

5.1 Coded bits per symbol
-------------------------

A user occupies N_sd = ru_size data tones in each of its nsb =
sub_count + 1 subblocks, on nss = stream_count + 1 streams, with bpt
bits per tone. It carries N_u = N_sd x nsb x nss x bpt coded bits per
OFDM symbol. Symbol t of the PPDU carries bits t x N_u to (t + 1) x N_u - 1
of the user's coded bit stream. Positions beyond the end of the stream
are post-FEC padding and carry 0. The PPDU has as many symbols as its
longest user needs, which is the largest value of ceil(total_u / N_u)
over its users, where total_u is the length of the user's coded bit
stream.

5.2 Request order
-----------------

The block encodes symbol by symbol. Within a symbol it serves the users
in ascending index, and for each user the codewords that hold at least
one bit of that symbol, in ascending order. A codeword whose bits fall
in k symbols is therefore requested and encoded k times, once in each
symbol. A user whose coded bits have all been sent makes no request.

Each request handshake on din_req_valid and din_req_ready asks for
exactly one copy of the codeword din_req_codeword of user din_req_user.
din_req_valid is held with a stable payload until the handshake, and is
low while the core is in reset. The same user and codeword can be
requested in two consecutive handshakes, when the codeword ends one
symbol and starts the next. The block may make further requests before
the data of earlier ones has arrived, and upstream must answer the
requests in order.

5.3 Information words
---------------------

For each request, upstream sends the K - shrt_c information bits of the
codeword on din_data in ceil((K - shrt_c) / 64) words, first bit in bit
0 of the first word. Each codeword starts in a new word, and the bits of
the last word above the codeword's end are ignored. Upstream may send a
word only after the request it belongs to has completed its handshake.
din_user carries the requested user. A word whose din_user differs is
accepted and used as if it were correct, and ERROR.DIN_USER is set.
Upstream keeps the information bits of the unfinished codeword of each
user, because the next symbol requests it again.

6. Parsing and tone mapping
===========================

6.1 Stream and segment parser
-----------------------------

The N_u bits of a user in one symbol are cut into groups of
s = max(1, bpt / 2) bits, group G holding bits G x s to G x s + s - 1.

* Group G goes to stream stream_first + (G mod nss) as that stream's
  group h = floor(G / nss).
* Within the stream, group h goes to subblock sub_first + (h mod nsb)
  as that subblock's group q = floor(h / nsb).
* With g = bpt / s groups per tone (1 for bpt = 1, else 2), group q is
  part of the tone with parser index k = floor(q / g), where it takes
  tone bits (q mod g) x s to (q mod g) x s + s - 1.

Each tone therefore holds bpt bits, the first of them in tone bit 0.

6.2 LDPC tone mapping
---------------------

Within each subblock, the tone with parser index k of a user is carried
on the RU's data tone t = D x (k mod (N_sd / D)) + floor(k x D / N_sd),
counted from tone_start. The tone-mapping distance D follows the RU size
(IEEE 802.11ax, LDPC tone mapper).

.. table:: Tone-mapping distance

   ========== ======= ===== ==========
   ru_size    N_sd    D     N_sd / D
   ========== ======= ===== ==========
   0          24      1     24
   1          48      3     16
   2          102     6     17
   3          234     9     26
   4          468     12    39
   5          980     20    49
   ========== ======= ===== ==========

6.3 Stream outputs
------------------

A stream is in use in a PPDU when at least one user holds it. For every
symbol of the PPDU, each stream in use delivers 980 words: the data
tones 0 to 979 of subblock 0, then of subblocks 1, 2 and 3, four tones
to a word, with the lower tone in the lower bits. A tone is a 16-bit
slot holding its bpt bits in bits 0 to bpt - 1 and zeros above. A tone
that no user holds on that stream and subblock is 0. A stream that no
user of the PPDU holds delivers nothing for that PPDU.

The output order is fixed. The words of one stream are not delayed by
another stream that is not ready, except that the block writes the next
symbol only into a bank half that every stream in use has read (section
7.3 of the specification). A stream held not ready therefore stops the
others after at most one further symbol and the words that they have
already read ahead.

6.4 Timing of the revisions
---------------------------

The block is delivered in a base revision and an ECO revision, and
release 1.1 adds a metal-only revision, which is made from the ECO
revision. All of them deliver the same words in the same order on
every stream and take the same requests and words on din_req and din,
and they differ only in timing. The difference comes from the single
port of each tone bank, which the reader of a stream shares with the
writer of the next symbol (section 9).

In the base revision every write wins. A writer that fills one bank at
one word per cycle, as for a user with bpt = 1 on one stream and one
subblock, can take the port for up to 126 cycles while the stream reads
that bank, because one symbol places at most 126 words in a bank half.
The stream then gets no tone from that bank for those cycles and the
three cycles of read latency after them, and sends on only the tones,
at most 16, that it holds read ahead.

In the ECO and metal-only revisions a stream that holds fewer tones
read ahead than a threshold, counting the reads it has requested and
not yet received, wins its bank's port, and a write that lost is
granted in the next cycle whatever the level. The threshold is 8 tones
(two output words) in the ECO revision and 12 tones (three words) in
the metal-only revision. The grant of one bank in a cycle is given
below for the metal-only revision. The ECO revision's grant is the same
with 8 in place of 12. Write waited is 1 in the cycle after a write
lost, in which that write is requested again.

.. table:: Port grant of one bank, metal-only revision

   ============= ============ ============== ============ =========== ==========
   write request read request level below 12 write waited write grant read grant
   ============= ============ ============== ============ =========== ==========
   0             0            any            any          0           0
   1             0            any            any          1           0
   0             1            any            any          0           1
   1             1            any            1            1           0
   1             1            1              0            0           1
   1             1            0              0            1           0
   ============= ============ ============== ============ =========== ==========

A starved stream is therefore granted at least every second cycle of its
bank, one tone per two cycles, and a stream that is taken more slowly
than that does not run out of complete words (section 6.5). A bank
write can wait one cycle. When a bank's second word buffer fills while
the first still waits, its lane holds the parser bus, which stops the
writes of every lane, the parser, the codeword buffer and the ingress in
turn, so din_ready and din_req_valid can be low in cycles in which the
base revision has them high.

The metal-only revision counts a stream as starved from three words
down, one word earlier than the ECO revision, so a starved stream's
reads win in more cycles. A bank write then waits one cycle more often,
and the stalls that reach din_ready and din_req_valid come in more
cycles than in the ECO revision. While a stream reads a bank half,
its words are ready no later than in the ECO revision. A half that is
being written can be completed some cycles later, because its writes
wait more often, so where the writer sets the pace the next symbol's
words can start later. No transfer is lost or reordered in any
revision.

6.5 Input FIFO of the transmit front end
----------------------------------------

The transmit front end takes each stream through an input FIFO. Its
depth is derived below for a front end that takes a stream at the
real-time rate of the targets, 3,920 tones in a symbol of 13,440
cycles, or one word per 13.7 cycles, and keeps ready high while the
FIFO has room. While the stream is taken at once and no write waits for
its banks, the block reads a symbol in at most 3,949 cycles: 3,920 tone
cycles, 2 lost at each change of subblock and up to 23 at each change
of symbol (specification, section 6.3). In steady state the FIFO is
therefore full when a stall begins.

In the base revision a stall lasts up to 126 cycles of writes, 3
cycles of read latency and 3 more until the first new word holds its
four tones, or 132 cycles, in which the front end takes 9.6 words. At
least two of them are still read ahead in the block when the stall
begins, because the reader refills at one tone per cycle and no more
than two of the tones it holds can be stuck in a bank queue. The FIFO
therefore needs 8 words.

In the ECO revision a stream is granted at least one tone per two
cycles whenever it holds fewer than two words, which is faster than
the front end takes them. Its stream's valid is high again within 7
cycles of a word's transfer, before the front end asks for the next
one, so arbitration adds nothing to the FIFO. This holds for a front end that
takes at most one word per 10 cycles. The FIFO then needs only the two
words that a registered ready leaves in flight.

A stream of the metal-only revision is starved from three words down,
so the argument and the depth of the ECO revision hold for it.

.. table:: Input FIFO of the front end per stream

   ============ ============ ===================================================
   revision     depth        limit
   ============ ============ ===================================================
   base         8 words      126 write cycles on the bank being read
   ECO          2 words      the front end's own ready register, for a front
                             end that takes at most one word per 10 cycles
   metal-only   2 words      as the ECO revision
   ============ ============ ===================================================

7. Pass-through
===============

llr_out equals llr_in delayed by exactly two clk_core cycles, bit for
bit. The pass-through has no reset and keeps running while either reset
is asserted.

8. Registers
============

The registers are reached over AXI4-Lite on clk_reg at byte addresses
that are multiples of 4. Addresses not listed read as 0 and ignore
writes. Every response is OKAY. Every AXI output is driven from a
register, so no path runs from an AXI input to an AXI output.

The write address and write data channels are taken independently, in
either order and in the same or different cycles. axi_awready is high
while no write address is held and no write response is waiting, and
axi_wready likewise for write data. A beat whose partner has not yet
arrived is held, and its ready stays low until the write completes. The
write takes effect on the clk_reg edge that completes the second of the
two handshakes (both, when they fall in one cycle), and axi_bvalid
rises in the next cycle. A response is waiting while axi_bvalid is
high, even in the cycle of its handshake, so both ready outputs rise
again in the cycle after the axi_bvalid handshake at the earliest, and
a write completes at most every second clk_reg cycle. Both ready
outputs are low while the register domain is in reset and high in its
first cycle out of reset (section 10).

A read is accepted when axi_rvalid is low, and axi_rvalid rises in the
next cycle. Bits that
the map does not list, and COMMAND, read as 0. axi_wstrb selects the
bytes written. A strobe bit of 0 leaves that byte unchanged, and for
ERROR and COMMAND it writes 0 to the bits of that byte.

.. table:: Register map

   ======== ============== ===== ========== =============================================
   address  name           type  reset      bits
   ======== ============== ===== ========== =============================================
   0x00     ID             RO    0x4C454E43 block identifier
   0x04     CTRL           RW    0x00000001 0 ENABLE: accept descriptors
   0x08     STATUS         RO    0          0 BUSY: a PPDU is in flight;
                                            1 CORE_RESET: the core is in reset
   0x0C     ERROR          W1C   0          0 DIN_USER: a word had a wrong din_user;
                                            1 DESC: an invalid PPDU was discarded
   0x10     PPDU_COUNT     RO    0          PPDUs completed, wrapping at 2^32
   0x14     SYMBOL_COUNT   RO    0          symbols completed, wrapping at 2^32
   0x18     COMMAND        WO    0          0 CLEAR_COUNTS: both counters to 0
   ======== ============== ===== ========== =============================================

A symbol is completed when its last word has been transferred on every
stream in use, and a PPDU when its last symbol is completed. Each event,
and each change of STATUS.BUSY, reaches its register at most four core
cycles after it happens in the core. A word with a wrong din_user
raises its event when the ingress uses the word, which is before the
fourth word after it is transferred and before the PPDU completes. Each
counter increments by exactly one for each event, and a COMMAND write
with CLEAR_COUNTS set clears both counters exactly once. An event in
the same core cycle as the clear is counted after it, so the counter
reads 1. PPDU_COUNT, SYMBOL_COUNT and STATUS.BUSY are kept in the core
domain and read 0 in a read accepted at any edge at which the core is
in reset, and STATUS.CORE_RESET then reads 1.

9. Requests that meet
=====================

The outcome where two requests meet on one address or resource is
given below.

.. table:: Outcomes of meeting requests

   ================================== ====================================================
   case                               outcome
   ================================== ====================================================
   AXI write and read of one register the read returns the value before the write
   in the same cycle
   ERROR write of 1 and a new event   the event wins, and the bit stays 1
   of that bit in the same cycle
   COMMAND clear and a counter event  the counter reads 1 after that cycle
   in the same core cycle
   descriptor while a PPDU is in      desc_ready is low and the descriptor waits
   flight
   din word with a wrong din_user     the word is used, ERROR.DIN_USER is set
   read and write on one tone bank    base revision: the write is granted and the read
   port in the same cycle             waits. ECO and metal-only revisions: a write that
                                      lost in the previous cycle is granted whatever the
                                      level. Otherwise the read is granted when its
                                      stream holds fewer than 8 tones (ECO) or 12 tones
                                      (metal-only) read ahead, counting the reads
                                      requested and not yet received, and the write is
                                      granted in the next cycle. At the threshold or
                                      more the write is granted (section 6.4)
   bank half at handover              the writer starts a half only after every stream
                                      in use has read the whole half, and the reader
                                      starts a half only after the writer has completed
                                      it
   ================================== ====================================================

The bank and half cases are not visible at the ports except through
timing, and the data delivered is the same in every order.

10. Resets
==========

Both reset pins are asynchronous. Inside the block each is synchronized
to its clock, and the logic enters and leaves reset on clock edges. The
third rising edge of its clock after its pin falls is the first edge at
which a domain is in reset, and the third rising edge after the pin
rises is the first edge at which it is out of reset and can complete a
transfer. No port of a
domain completes a transfer while that domain is in reset. The pin must
stay low for at least four cycles of its clock, and high for at least
four cycles before it falls again.

.. table:: Resets of one domain alone

   ============ ==================================================================
   reset        effect
   ============ ==================================================================
   rst_core_n   din_req_valid, din_ready, desc_ready and streamN_valid are low.
                The PPDU in flight and every outstanding request are discarded,
                and upstream must discard its own copies. PPDU_COUNT,
                SYMBOL_COUNT and STATUS.BUSY read 0 and STATUS.CORE_RESET
                reads 1. CTRL and ERROR keep their values. The pass-through
                keeps running.
   rst_reg_n    The AXI ready and valid outputs are low, and CTRL, ERROR and the
                AXI channels return to their reset values. A core event that
                falls while the register domain is in reset is not recorded in
                ERROR. The core continues, and takes CTRL.ENABLE as 1 while the
                register domain is in reset.
   ============ ==================================================================

In the first cycle after a domain leaves reset, its ports accept
transfers as in any other cycle.
