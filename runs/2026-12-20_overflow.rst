..
   ===========================================================================
   2026-12-20_overflow.rst : the global route overflow of release 1.0
   ===========================================================================

===================================================
Run record: global route overflow of release 1.0
===================================================

The release 1.0 layout, run 24, ends its global route stage with an
overflow of one track, and its detailed route ends with no violation.
The global route stage of run 24 was repeated from run 24's clock tree
database with the flow of commit 1b6ebf5, at 4 threads, in a scratch
folder. It wrote the same DEF as run 24, byte for byte, in 20 s. The
figures below come from that repeat and from short sessions on the
databases of run 24.

1. Location
===========

The congestion report of the stage (5_1_congestion.rpt) holds a single
marker.

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_017752_ net:_028068_ net:_047038_ net:_048554_ net:net9179
           comment: capacity:14 usage:5 congestion:1
           bbox = (287.8500, 58.1400) - (288.4200, 58.7100) on Layer -

The congestion table of the same route puts it on M2, the only layer
with a horizontal maximum of 1. The gcell lies in the lane channel of
stream 3, between the banks of slices 2 and 3 in the south bank row,
5.5 um from the pin edge of slice 3, 9.0 um from that of slice 2 and
27 um south of the channel's north mouth. It holds slice 3's tone
buffer flops (u_slice.buffers, scan flops SDFHx1), their clock gate
clockgate$_338 and the scan-enable inverter rebuffer9178 (INVx8).

The nets that the marker names are listed below. None of them reaches
a bank pin, and none belongs to the LLR bus.

.. table:: Nets at the marked gcell

   ========== ============================================= ==== ================
   net        function                                      pins extent (um)
   ========== ============================================= ==== ================
   net9179    scan enable from rebuffer9178                 33   6.3 x 4.6
   _017752_   gated clock of clockgate$_338                 7    2.8 x 2.4
   _047038_   enable of clockgate$_139                      2    8.9 x 12.7
   _028068_   data to u_slice.tone_raw[7]                   2    8.5 x 28.9
   _048554_   data to u_slice.buffers[109] and [13]         3    2.6 x 6.2
   ========== ============================================= ==== ================

2. Cause
========

M2 has seven tracks in each 0.27 um row, one of them under the
follow-pin rail, so the 0.57 um gcell spans the 14 tracks of the
marker, two of them rails. In the gcell to the east, the scan flops
u_slice.buffers[109] and [13] stand one above the other at x = 288.36
um. The scan flop's scan-enable pin and several of its internal
connections are drawn on M2 across most of its width. Together they
cover most of the tracks between the two rails, and only two tracks
cross that gcell clear of them. By the marker's figures, four tracks
were left at the edge for five routes. The pair of M5 supply stripes at
x = 288.60 and 288.79 um, with via stacks down to every rail, stands in
the same gcell. The pin density is not high there. The marked gcell
holds 3 signal pins, against a mean of 5.4 over the gcells that hold
pins and a 99th percentile of 17.

The 25% of M2 held back for the detailed router does not set this
limit. With 15%, 20% or 30% held back on M2, the first route ended with
the same marker, the same five nets and the same figures. In that
route the guides of net9179 and _017752_ cross from the marked gcell
into its east neighbour on M2.

3. The kept route
=================

The overflow is that of the stage's first global route, before timing
repair. The repair then resized 467 cells and added 2,061 hold buffers,
and the incremental route that follows it rerouted the nets that it
touched. That call prints no congestion table, and the router writes
the first route's marker again into 5_1_congestion.rpt, as its log
says. The stage's report and the table of runs therefore give the
first route's figure. Repeated with -verbose on that call, the stage
prints the table of the route that it keeps, with no overflow on any
layer.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1182273         91540            7.74%             0 /  0 /  0
   Total          8030979       1057915           13.17%             0 /  0 /  0

In the kept guides net9179 crosses the marked gcell on M4. A fresh
global route of the repaired netlist from run 24's 5_1_grt.odb, with
the same layer settings, also ended with no overflow. The detailed
route of run 24 followed the kept guides and ended with 0 violations.

The stage did not stop at the first route's overflow, because the
router held that edge to be over its reduced capacity only, with free
tracks left on it, and accepts such an edge. The comment in
flow/route.tcl that global routing stops with an error where overflow
is left does not hold for such an edge.

The overflow is therefore already cleared in the layout that the
detailed router works on, and nothing in the layout needs to change.

4. Proposed change
==================

The change concerns the report alone. In flow/route.tcl the closing
incremental route takes -verbose in place of its report file, so that
the stage log ends with the congestion table of the kept route.

.. code-block:: tcl

   global_route -end_incremental -verbose

The report file option of that call only wrote the old marker again.
The router keeps the file name, so 5_1_congestion.rpt still holds the
first route's markers after the change. The comment above the settings
would then say that an edge over its reduced capacity with free tracks
left is accepted, that the report lists the first route's markers and
that the last congestion table of the log is that of the kept route.
The overflow column of the table of runs would take its figure from
that table.

The change was run at the global route stage in a scratch folder. The
table below compares it with the stage of commit 1b6ebf5 and with a
route that holds nothing back on M2. Slack is in ps, from the stage's
timing after repair.

.. table:: Global route stage, repeated from run 24's clock tree

   ========================= ========== ========== ======== ======= ======= ======== ===========
   flow                      first      kept route setup SS hold SS hold FF hold     DEF
                             route                                          buffers
   ========================= ========== ========== ======== ======= ======= ======== ===========
   commit 1b6ebf5            1          not shown  +16.90   +34.74  +15.01  2,061    as run 24
   -verbose on closing route 1          0          +16.90   +34.74  +15.01  2,061    as run 24
   M2 held back 0%           0          0          +17.01   +40.42  +15.01  2,055    changed
   ========================= ========== ========== ======== ======= ======= ======== ===========

The route with nothing held back on M2 is not proposed. It clears the
first route's marker but gains nothing in the kept route, and it takes
away the reserve for pin access on the layer that carries the scan
flops' pins. A further try cleared the first route's markers before the
incremental route, so that the report would list the kept route's
markers. The stage then wrote no report file at all, and that try was
dropped.

5. Not checked
==============

The layouts of runs 14 to 16 were not at hand, so it is not known
whether their 19 tracks were also cleared in the kept route, nor why
the first route's figure fell from 19 to 1 with the clock tree of run
20. The four free tracks at the edge are read from the marker's
figures, because the router prints no capacity per edge. The detailed
route was not repeated on the scratch stages, whose database under the
proposed change equals run 24's. Whether the router stops where an edge
has no free track left was not tried. The incremental routes of the
clock trim and of the ECO revision print no congestion table either,
and they were not examined.
