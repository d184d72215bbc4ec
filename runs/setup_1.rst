setup_1: setup of release 1.3 against release 1.2
=================================================

megrim_tag runs core_clk at 891 ps with 27 ps of setup uncertainty, 5% OCV
on cells and wires and 10% on the SRAMs. Release 1.3 signed off at SS with
+15.8 ps of setup slack in functional mode, where release 1.2 had +31.0 ps.
We traced the sign-off worst path of 1.3 stage by stage in both releases,
compared the 20 worst endpoints of 1.3, and then traced the path that sets
the worst slack before Vt recovery, because that path and not the sign-off
path turned out to decide the result.

Runs
----

Every figure below comes from one of these sessions, each with the SS
Liberty files only and the functional constraints. Clocks are ideal on the
placed database and propagated from the tree on.

=========  ===================  =======================================  ===============================
Stage      Database             Parasitics                               Scripts
=========  ===================  =======================================  ===============================
placed     ``placed.odb``       placement estimate                       path_trace.tcl
cts        ``cts.odb``          placement estimate                       path_trace.tcl
grouted    ``grouted.odb``      placement estimate                       path_trace.tcl, slack_classes.tcl
eco        ``eco.odb``          extracted (``recover.spef``)             path_trace.tcl, slack_classes.tcl
final      ``final.odb``        sign-off SPEF (``megrim_tag_ss.spef``)   path_trace.tcl, detour_map.tcl
=========  ===================  =======================================  ===============================

The eco database is the closed, routed design just before Vt recovery, and
``recover.spef`` is the extraction that recovery itself reads. The global
route parasitics of the grouted stage were not rebuilt, so that stage is
timed with the placement estimate. The builds are those of runs ``signoff_9``
(release 1.3) and ``signoff_8`` (release 1.2, commit 06d8880). The path
reports were written by ``scripts/path_trace.tcl``, ``scripts/slack_classes.tcl``
and ``scripts/detour_map.tcl`` and are not committed.

The sign-off path
-----------------

The worst path of 1.3 runs from
``u_conv_array/g_channel[0].g_lane[4].u_mac/acc[15]$_DFF_P_/QN`` to
``u_pool/pair_q[516]$_DFFE_PP_/D``. Release 1.2 times the same pair through
a sibling branch (``_13469_`` AND2x2 and ``_13526_``) where 1.3 goes through
``_13466_`` NAND2x1 and ``_13524_``. Both branches drive 23 loads.

=======  ======  ======  =========  =========  =========  =========  ==========  ==========
Stage    Slack (ps)      Data path (ps)        Launch clock (ps)     Capture clock (ps)
-------  --------------  --------------------  --------------------  ----------------------
\        1.2     1.3     1.2        1.3        1.2        1.3        1.2         1.3
=======  ======  ======  =========  =========  =========  =========  ==========  ==========
placed   343.5   320.6   496.3      513.2      ideal      ideal      ideal       ideal
cts      278.0   291.6   501.5      518.8      340.4      302.3      268.2       268.4
grouted  278.0   293.5   501.5      518.8      340.4      302.3      268.2       268.4
eco      274.0   291.6   508.7      522.3      327.9      292.8      258.7       260.6
final    72.1    15.8    705.8      788.2      327.9      292.7      258.4       260.2
=======  ======  ======  =========  =========  =========  =========  ==========  ==========

Up to the eco database this path has more than 270 ps of slack in both
releases, and the 1.3 path is 17.6 ps better than the 1.2 path, since its
launch clock arrives 35 ps earlier (the tree of 1.3 from the cts stage on)
and its data path is only 13.6 ps longer. The 82 ps of extra data path at
sign-off appear in Vt recovery alone. Recovery lengthened the data path by
265.9 ps in 1.3 and by 197.1 ps in 1.2. Before recovery most of the path is
SLVT in both releases. After it every one of the 11 cells of the 1.3 path is
RVT, while 1.2 keeps AND5x1, AND4x1, AO21x1 and OA33x2 in LVT. The sizes are
the same, no buffer was added, and the routed nets of the path are short
(the longest are 23.1 um and 11.2 um in 1.3, on M2 to M4).

Recovery keeps the worst slack of the closed database less 0.1 ps as its
floor and steps every cell whose paths stay above it. So every path with
slack is filled down towards the floor, and which path ends up worst is
decided by recovery. The 20 worst endpoints show this.

====  =========================================================  ==========  ==========  =======  =======  =========  =========
Rank  Endpoint                                                   1.2 placed  1.3 placed  1.2 eco  1.3 eco  1.2 final  1.3 final
====  =========================================================  ==========  ==========  =======  =======  =========  =========
1     u_pool/pair_q[516]/D                                       340.8       249.5       268.5    213.9    72.1       15.8
2     u_dense/product_q[0][30]/D                                 45.7        25.4        37.6     32.0     36.3       16.1
3     u_pool/u_requant/quotient_q[7]/D                           334.3       228.7       258.3    153.0    125.7      16.2
4     u_pool/drain_value_q[4]/D                                  89.5        30.5        101.9    75.1     53.1       16.2
5     u_dense/product_q[0][57]/D                                 24.9        7.6         45.8     16.0     46.4       16.4
6     u_pool/drain_value_q[23]/D                                 102.6       36.7        132.4    73.9     77.6       16.5
7     u_conv_array/g_channel[6].g_lane[3].u_mac/product_q[14]/D  180.0       180.8       163.5    167.3    116.0      17.2
8     u_pool/drain_value_q[5]/D                                  88.8        24.8        107.7    66.4     34.1       17.3
9     u_pool/pair_q[10]/D                                        321.2       283.9       296.9    247.5    71.7       17.6
10    u_pool/pair_q[221]/D                                       209.5       108.3       179.7    113.4    45.3       18.0
11    u_pool/max_q[4][10]/D                                      297.7       300.2       279.1    274.9    144.9      18.0
12    u_pool/max_q[4][13]/D                                      297.4       301.2       268.7    274.1    126.1      18.0
13    u_regs/core_rdata[19]/D                                    91.4        141.6       138.7    156.3    43.6       18.2
14    u_pool/max_q[4][6]/D                                       377.8       303.4       363.3    274.5    221.6      18.3
15    u_pool/pair_q[264]/D                                       279.3       273.8       227.7    221.4    31.1       18.4
16    u_pool/max_q[4][15]/D                                      297.1       300.9       269.4    274.2    126.7      18.4
17    u_conv_array/g_channel[6].g_lane[2].u_mac/pixel_q[0]/D     360.3       169.3       340.6    221.6    211.5      18.5
18    u_dense/product_q[1][30]/D                                 3.9         7.6         31.1     33.2     31.7       18.6
19    u_pool/pair_q[445]/D                                       235.2       273.7       216.9    232.1    54.6       18.7
20    u_conv_array/g_channel[7].g_lane[5].u_mac/pixel_q[1]/D     368.8       179.4       334.2    216.9    219.3      18.8
====  =========================================================  ==========  ==========  =======  =======  =========  =========

Register suffixes such as ``$_DFF_P_`` are left out of the names. The slack
is that of the worst path into each endpoint. At sign-off the 20 endpoints of
1.3 lie within 3 ps of each other, although before recovery they spread from
16.0 ps to 274.9 ps. The 1.3 sign-off figures match the flow's own path
report for the final database to 0.1 ps.

The path that sets the floor
----------------------------

Before recovery the limiting class is the dense head in both releases. The
worst path of 1.3 runs from ``u_dense/feature_q[6]`` to
``u_dense/product_q[0][57]`` (16.0 ps), and that of 1.2 from
``u_dense/feature_q[1]`` to ``u_dense/product_q[1][30]`` (31.1 ps). Each
release's worst pair is comfortable in the other release.

=======  ====================  ====================  ====================  ====================
Stage    feature_q[6] to product_q[0][57]            feature_q[1] to product_q[1][30]
-------  ------------------------------------------  ------------------------------------------
\        1.2 slack (data)      1.3 slack (data)      1.2 slack (data)      1.3 slack (data)
=======  ====================  ====================  ====================  ====================
placed   97.6 (742.4)          7.6 (833.1)           3.9 (823.4)           92.3 (739.9)
cts      66.4 (746.1)          41.2 (770.6)          11.0 (789.3)          57.2 (743.6)
grouted  66.4 (746.1)          31.2 (780.6)          26.7 (773.5)          57.1 (743.6)
eco      63.8 (747.4)          16.0 (793.9)          31.1 (768.4)          52.4 (747.2)
=======  ====================  ====================  ====================  ====================

Slack and data path are in ps. Both worst pairs are a bit of ``feature_q``
fanning out to about 50 multiplier inputs, and in both releases the worst
bit is one whose fanout tree ends in a BUFx3 driving 24 to 31 loads. In 1.3
``feature_q[6]`` reaches its loads through three buffers, where 1.2 drives
the same bit through one BUFx10.

==================  =================  =====  ==========  ===========  ===========  ===========
Driver (1.3)        Cell               Loads  HPWL (um)   Routed (um)  Net, est.    Net, extr.
==================  =================  =====  ==========  ===========  ===========  ===========
place3133           BUFx10, LVT        5      22.7        25.8         0.2 ps       0.4 ps
fanout6678          BUFx6f, SLVT       48     24.5        78.8         5.8 ps       19.9 ps
place3131           BUFx3, SLVT        31     22.8        53.0         7.3 ps       13.5 ps
==================  =================  =====  ==========  ===========  ===========  ===========

The estimated net delay is from the grouted database and the extracted one
from the eco database. The two large nets are routed on M2 to M4 only (78.8 um
as 30.8 um M2, 39.6 um M3 and 8.3 um M4), and their routed length is 3.2 and
2.3 times the HPWL, as expected for 48 and 31 loads. The placed database drives
these loads through ``fanout4085`` (BUFx3). The repair at the clock tree stage
removed it, and the repair at global route, which bounds fanout at 48, put in
``fanout6678`` (BUFx6f). On the 1.2 worst path the corresponding net
(``fanout4207``, BUFx3, 24 loads, 53.2 um) reads 1.4 ps estimated and 1.9 ps
extracted.

The dense head as a whole is worse in 1.3 already with the placement
estimate, before any routing:

===============  =====================  =====================  =====================  =====================
Unit             grouted 1.2            grouted 1.3            eco 1.2                eco 1.3
===============  =====================  =====================  =====================  =====================
u_dense          26.7 / 45.7 / 5        15.1 / 34.7 / 13       31.1 / 41.0 / 9        16.0 / 30.7 / 18
u_pool           86.2 / 112.8 / 0       62.7 / 78.6 / 0        70.1 / 104.2 / 0       27.8 / 53.4 / 2
u_conv_array     127.0 / 140.1 / 0      131.3 / 146.6 / 0      125.4 / 142.4 / 0      127.2 / 143.4 / 0
===============  =====================  =====================  =====================  =====================

Each cell gives the worst slack, the tenth worst slack (both in ps) and the
number of register D pins below 40 ps. The dense head has 693 such pins, the
pool 1,343 and the convolution array 2,904. The other units keep more than
110 ps in both releases.

Routing and the weight RAM
--------------------------

We measured every routed signal net of the final databases, summing the
centre lines of its segments by layer and clipping them to each macro's box.

==========================================  ===========  ===========
Measure (final.odb)                         1.2          1.3
==========================================  ===========  ===========
signal nets                                 59,495       59,065
total HPWL                                  247.2 mm     252.8 mm
total routed length                         285.8 mm     291.3 mm
routed / HPWL, all nets                     1.156        1.152
routed / HPWL, nets within 10 um of RAM     1.115        1.102
signal wire over the weight RAM             1.6 um (M4)  1.6 um (M4)
signal wire over the weight RAM, M5 to M7   0            0
==========================================  ===========  ===========

The 5.5 mm of extra wire in 1.3 follows the 5.6 mm of extra HPWL, so it
comes from placement and not from detours. No signal crosses the weight RAM
in either release apart from pin access, and the nets around it detour less
in 1.3 than in 1.2. The macro positions are identical in both releases. In 1.3
most of the dense head lies at x 129 um to 172 um and y 4 um to 62 um, more than 100 um
from the weight RAM (x 1 um to 18 um, y 89 um to 110 um), and none of the
traced nets uses M5 or above, so neither the new weight RAM grid nor the
denser M8 and M9 straps are on these paths.

Cause
-----

The 15 ps loss is a loss of the dense head before Vt recovery, and it is
already visible with the placement estimate (worst 15.1 ps against 26.7 ps on
the grouted databases). Its worst path in 1.3 carries ``feature_q[6]`` through
a three-buffer fanout tree. From the placement estimate to extraction the two
large nets of that tree (48 and 31 loads) gain 20.3 ps of net delay and the
data path 13.3 ps, so the path drops from 31.2 ps to 16.0 ps, while the 1.2
worst path rises from 26.7 ps to 31.1 ps. The repair at global route closed
both releases near zero against its own estimate (+0.6 ps and +2.3 ps), so
what routing returned afterwards (15 ps and 29 ps) decided the floor.

The sign-off path from the accumulator into the pool is not the cause. It
has 291.6 ps before recovery, more than in 1.2, and recovery lowered it to
the 1.3 floor by stepping all its cells to RVT. The earlier launch clock of
1.3 helps it.

Which of the 1.3 changes moved the dense head was not isolated. The power
grid changes touch no layer these paths use, and the clock tree changes
improve their launch. The fixed port buffers change global placement (the
global placement databases differ between the releases) and are the likeliest
source of the difference, but no run here shows it.

What would fix it
-----------------

The cause lies at placement and the placement repair, not in the clock tree
or the routing. To confirm and remove it we would need:

- a global placement of the 1.3 checkout without the fixed port buffers,
  compared with this one on the dense head at the placed and grouted stages;
- a bounded fanout for the ``feature_q`` nets already in the placement
  repair, so that each bit is buffered once in a balanced tree rather than
  left to the repair at global route.

A setup margin in the repair at global route would cover the loss in the
next release, because that repair stops at zero against an estimate whose
worst slack rose by 15 ps (1.3) and 29 ps (1.2) after detailed routing. It
was not tried here.

Not checked
-----------

- The global route parasitics of the grouted stage were not rebuilt, so
  the figures there use the placement estimate.
- Only SS was read. No hold or FF figure is given.
- The effect of the port buffers on the dense head placement is not
  measured.
- Routed lengths are centre-line sums between wire points. Vias, patches
  and pin shapes are not counted, so short nets can read below their HPWL.
