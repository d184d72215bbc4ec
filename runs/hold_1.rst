hold_1: where the hold buffers of release 1.3 sit, and why
==========================================================

Release 1.3 (commit 852e8ac) has 2,657 hold buffers, 193.70 um2. Hold repair
after the tree inserted 2,509 of them and the repair after global route 148,
both with the 15 ps margin. We tied every buffer to the paths it sits on and
compared three states of the block, each corner in a session of its own with
only that corner's Liberty and the flow constraints
(``flow/megrim_tag_flow.sdc``, scan shift paths timed):

- the routed database (``final.odb``) with its own SPEF at SS and at FF,
- the tree stage (``cts.odb``) with placement parasitics, as hold repair saw
  it after the tree,
- the tree before hold repair, rebuilt for this run (below).

Path figures come from the timer's own worst min path per endpoint
(``report_checks -format json``), and the clock arrivals of T2 are the
timer's late arrivals at the clock pins. A clock arrival on a path is the late
one at the capture clock pin and the early one at the launch clock pin, and
the reconvergence credit is the path's own.

What was run
------------

- The pre-repair tree. ``flow/cts.tcl`` was copied with its lines before
  ``repair_timing -hold`` kept and ``write_db`` added, and run with 8 threads
  on copies of ``settings.tcl`` and ``placed.odb`` of the release build
  (sha256 equal to those in the build's ``cts.sum``). Its log is byte for byte
  the release ``cts.log`` up to the hold repair (5,561 lines, setup repair
  included), and ``macro_clocks.txt`` and ``cts_clock_slew.txt`` are identical
  to the release's. ``cts.txt`` is written only after hold repair, so it could
  not be compared. As in the flow at that point, the database is not legalized
  after setup repair.
- ``scripts/hold_classes.tcl`` in six sessions (final, cts and pre-repair, at
  SS and FF) through ``make -f Makefile -f hold.mk BUILD=<scratch> -j3
  hold-classes``. The scratch build holds links to the release databases and
  SPEF files and to the pre-repair database. ``flow/common.tcl``,
  ``flow/cts.tcl`` and both SDC files were read from a checkout whose copies
  equal those of 852e8ac. The new scripts and ``hold.mk`` are not committed.
- ``scripts/hold_classes.py`` joined the tables of the six sessions. A second
  ``make`` after a change to the join alone reran only the join (4 s, no
  timer session). A last change to the Tcl script (comments and a guard on
  the report's path count) made a third ``make`` rerun all six sessions, and
  all twelve tables and the joined text came out byte for byte the same. The
  figures below are from that run.

Every session passed and every hold buffer was classed::

    PASS hold-classes final_ss: 265 endpoints at most 60 ps, 2657 hold buffers classed at ss
    PASS hold-classes final_ff: 9214 endpoints at most 60 ps, 2657 hold buffers classed at ff
    PASS hold-classes cts_ss: 3823 endpoints at most 60 ps, 2509 hold buffers classed at ss
    PASS hold-classes cts_ff: 10391 endpoints at most 60 ps, 2509 hold buffers classed at ff
    PASS hold-classes prehold_ss: 4937 endpoints at most 60 ps, 0 hold buffers classed at ss
    PASS hold-classes prehold_ff: 10447 endpoints at most 60 ps, 0 hold buffers classed at ff

The release logs of the two repairs::

    cts.log           [INFO RSZ-0046] Found 1877 endpoints with hold violations.
                      0 | ... | -45.099 | -4516.827 | u_packer/in_data_q[18]$_DFF_P_/D
                      [INFO RSZ-0032] Inserted 2509 hold buffers.
    global_route.log  [INFO RSZ-0046] Found 162 endpoints with hold violations.
                      0 | ... |  -2.932 |    -3.399 | u_regs/threshold[6]$_DFF_P_/D
                      [INFO RSZ-0032] Inserted 148 hold buffers.

Hold buffers by class (T1)
--------------------------

The classes are those of the tree report. A scan shift buffer's launch and
capture flops sit on the same leaf, on two leaves of one parent, or on
different branches, and ``port`` marks a chain from a ``scan_in`` port.

::

    class                      count   area_um2
    scan shift                  2007     146.31
    register port crossing        33       2.41
    port input                   462      33.68
    port output                    0       0.00
    functional                   155      11.30
    total                       2657     193.70

                                         cap-launch FF                  net of credit                         pre FF                pre SS
    relation            count  area_um2     min  median     max     min  median     max   ends     min  median    <0     min  median    <0
    same leaf              23      1.68    13.9    22.0    26.2     0.3     0.7     1.5     22    14.6    14.9     0    39.8    40.4     0
    same parent           166     12.10    12.9    24.1    28.8     1.3     4.3    11.0    157     5.6    13.9     0    23.4    38.4     0
    different branches   1798    131.07     2.4    25.0    44.5    -3.3    16.9    41.2   1428   -21.2     7.9   293   -17.2    27.5    52
    port                   20      1.46       -       -       -       -       -       -      8   -28.5   -15.9     6   -39.7   -19.8     6

                                           FF                                  SS
    class                      count       <0     0-15    15-60     none       <0     0-15    15-60     none
    scan shift                  2007      643     1320       44        0      162      411     1434        0
    register port crossing        33        7       18        6        2        1        4       22        6
    port input                   462      462        0        0        0      460        2        0        0
    port output                    0        0        0        0        0        0        0        0        0
    functional                   155        0      128       23        4        0        0       21      134

``cap-launch`` is the capture clock's late arrival minus the launch clock's
early arrival, and ``net of credit`` the same less the path's reconvergence
credit. ``ends`` counts the distinct SI pins and ``scan_out`` ports the
buffers sit on. Every one of them had at most 60 ps before repair at both
corners, so all of them are in the slack columns. In the last table ``none``
counts chains with no end in the pre-repair table, because every end had more
than 60 ps or the chain ends at logic inputs only.

- Nine in ten scan shift buffers (1,798) join flops on different branches.
  There the capture flop is clocked 16.9 ps after the launch flop at FF
  (median, net of the credit, up to 41.2 ps). On one leaf the net difference
  stays below 1.5 ps.
- Most scan shift buffers were not inserted for a violation. At FF, 1,320 of
  the 2,007 sit on chains whose worst end had 0 to 15 ps before repair, so
  they only lift it to the margin. 643 sit on chains with an end that failed
  at FF, and 162 on chains with one that failed at SS. The 189 buffers on
  one leaf or one parent never had a failing end, and 128 of the 155
  functional buffers had 0 to 15 ps.
- FF sets the repair of scan shift and functional paths. The median
  pre-repair slack of the scan shift ends is 20 to 26 ps higher at SS, and 134
  of the 155 functional chains have no end in the SS pre-repair table.

Port inputs (T2)
----------------

Each port input buffer reaches one register. Its late clock arrival is taken
against the mean late arrival of its clock's flops, which in the final
database is 177.7 ps for ``core_clk`` and 103.6 ps for ``cfg_clk`` at FF.
``cap-port`` is, on the pre-repair path from the port, the capture clock's
late arrival minus the arrival at the port, where the input delay is placed.

::

                                                            arr-mean FF                    arr-mean SS                      late
    ports               buffers   area_um2    regs  leaves      min   median      max      min   median      max      FF      SS
    cand_*                  325      23.69      76       8      1.0      3.0      6.5      5.0      7.2     11.8      76      76
    reg_*                   137       9.99      46       5     -3.1      2.1      3.4     -7.9      6.4      7.6      45      45
    scan_en/test_mode         0       0.00       0       0        -        -        -        -        -        -       0       0
    other                     0       0.00       0       0        -        -        -        -        -        -       0       0

                                                                       arr-mean                 pre FF            pre SS           cap-port
    leaf                                                  ports  regs      FF      SS  ends      min   median      min   median       FF       SS
    clkbuf_3_2_0_u_packer/in_clk                         cand_*    17      5.8     11.1    17    -35.3    -34.3    -48.7    -47.6     32.7     56.5
    clkbuf_3_0_0_u_packer/in_clk                         cand_*     8      3.2      7.4     8    -31.7    -31.5    -44.0    -43.3     30.0     52.6
    clkbuf_3_3_0_u_packer/in_clk                         cand_*    10      3.2      7.5    10    -32.1    -31.5    -44.2    -43.5     30.2     53.0
    clkbuf_3_4_0_u_packer/in_clk                         cand_*     8      3.0      7.3     8    -30.9    -29.6    -43.2    -39.9     29.9     52.6
    clkbuf_3_1_0_u_packer/in_clk                         cand_*    10      1.9      6.0    10    -31.1    -30.9    -43.4    -43.0     29.3     51.9
    clkbuf_3_5_0_u_packer/in_clk                         cand_*     5      1.9      5.7     5    -30.2    -28.5    -42.2    -38.0     29.5     52.0
    clkbuf_3_6_0_u_packer/in_clk                         cand_*    10      1.9      6.2    10    -31.1    -30.6    -43.5    -42.8     29.2     52.2
    clkbuf_3_7_0_u_packer/in_clk                         cand_*     8      1.4      5.4     8    -30.3    -30.0    -42.5    -42.2     28.4     50.9
    clkbuf_2_0__f_u_cdc_handshake/hold_clk                reg_*    13      2.8      7.0    13    -15.7    -13.7    -22.7    -18.5     15.3     34.7
    clkbuf_2_1__f_u_cdc_handshake/hold_clk                reg_*    15      2.4      6.7    15    -15.2    -12.4    -21.8    -16.8     15.3     34.8
    clkbuf_2_2__f_u_cdc_handshake/hold_clk                reg_*     7      1.4      5.2     7    -15.0    -11.8    -21.4    -15.5     14.9     34.0
    clkbuf_2_3__f_u_cdc_handshake/hold_clk                reg_*    10      1.3      5.0    10    -14.3    -13.7    -21.1    -19.8     14.0     32.9
    clkbuf_2_1__f_cfg_clk_regs                            reg_*     1     -3.1     -7.9     1     -5.5     -5.5      0.3      0.3      9.0     18.6

- 121 of the 122 port registers are clocked later than the mean at both
  corners, all of them on the gated leaves of ``u_packer/in_clk`` and
  ``u_cdc_handshake/hold_clk``. Before repair their ends had -29.9 ps at FF
  and -41.8 ps at SS (median), and the one earlier register -5.5 and +0.3 ps.
- Their lateness explains little of it. At FF the capture clock reaches a
  ``cand_*`` register 28 to 33 ps after the data starts at the port, and only
  1 to 6 ps of that is the register's lateness against the mean. The rest lies
  between the early clock arrival at which the input delays are placed
  (159.1 ps on every ``cand_*`` port input path at FF) and the late arrival
  that the check takes. A path from a port gets no reconvergence credit (0.00
  on every port input path before repair, 158 at FF and 124 at SS).
- The gap is larger at SS (51 to 57 ps for ``cand_*``), where the insertion
  delay is larger, so the port inputs are the one class that is worse at SS
  than at FF before repair.

Estimate to route (T3)
----------------------

Delta is the routed slack minus the tree-stage slack for endpoints with at
most 60 ps in both, grouped by the tree stage's class. ``near`` keeps the
endpoints within 5 ps of the smallest tree-stage slack of their group, which
is where hold repair left them. ``near, kept`` leaves out those whose worst
path gained hold buffers after global route.

::

    FF
    group                                    set   count      min       p1       p5   median  tree_min
    scan shift, same leaf                    all    3070     -7.7     -2.6     -1.1      9.0     15.0
                                            near     731     -1.4     -0.6      5.2      7.5     15.0
                                      near, kept     729     -1.4     -0.6      5.2      7.5     15.0
    scan shift, same parent                  all     915     -4.0     -2.4     -0.6      9.1     15.0
                                            near     300     -1.1     -0.4      5.0      9.0     15.0
                                      near, kept     291     -1.1     -0.4      3.7      8.9     15.0
    scan shift, different branches           all    2150    -13.3     -6.1     -1.4      7.5     14.9
                                            near     655     -5.4     -2.8      0.6      9.6     14.9
                                      near, kept     597     -5.4     -3.2      0.2      9.3     14.9
    scan shift, port                         all       8     -5.2     -5.2     -5.0      2.7     16.4
                                            near       7     -5.2     -5.0     -3.9      3.1     16.4
                                      near, kept       7     -5.2     -5.0     -3.9      3.1     16.4
    register port crossing                   all      85     -3.1      0.9      4.9     17.9     16.6
                                            near      10     18.4     18.7     19.8     22.7     16.6
                                      near, kept       1     18.4     18.4     18.4     18.4     16.6
    port input                               all     128     -0.2     -0.1      0.9      8.9     13.6
                                            near      55      0.8      4.5      8.2      9.4     13.6
                                      near, kept      55      0.8      4.5      8.2      9.4     13.6
    port output                              all       7      2.1      2.5      3.9      8.1     48.5
                                            near       7      2.1      2.5      3.9      8.1     48.5
                                      near, kept       7      2.1      2.5      3.9      8.1     48.5
    functional                               all    2843    -15.0     -1.2      1.5     11.0     15.2
                                            near     163      3.7      4.5      6.3     10.1     15.2
                                      near, kept     105      3.7      4.0      5.4      8.9     15.2
    9206 endpoints in both, 1185 only at the tree stage, 8 only in the routed database.

    SS
    group                                    set   count      min       p1       p5   median  tree_min
    scan shift, same leaf                    all      76     -2.2     -2.2     -1.3     -0.2     41.0
                                            near      28     -1.9     -1.8     -1.2     -0.4     41.0
                                      near, kept      28     -1.9     -1.8     -1.2     -0.4     41.0
    scan shift, same parent                  all      29     -4.2     -4.0     -2.7      1.0     41.4
                                            near       6     -0.7     -0.7     -0.7      0.3     41.4
                                      near, kept       6     -0.7     -0.7     -0.7      0.3     41.4
    scan shift, different branches           all     124    -23.6    -12.0     -6.2      1.6     35.4
                                            near      13     -3.5     -3.1     -1.5      5.7     35.4
                                      near, kept      13     -3.5     -3.1     -1.5      5.7     35.4
    scan shift, port                         all       3     -7.3     -7.1     -6.2      3.4     46.1
                                            near       2     -7.3     -7.2     -6.6     -0.9     46.1
                                      near, kept       2     -7.3     -7.2     -6.6     -0.9     46.1
    register port crossing                   all       0        -        -        -        -        -
    port input                               all       1      3.4      3.4      3.4      3.4     34.5
                                            near       1      3.4      3.4      3.4      3.4     34.5
                                      near, kept       1      3.4      3.4      3.4      3.4     34.5
    port output                              all       0        -        -        -        -        -
    functional                               all       6      1.8      2.5      5.3     16.7     41.6
                                            near       5     16.1     16.1     16.2     16.9     41.6
                                      near, kept       5     16.1     16.1     16.2     16.9     41.6
    239 endpoints in both, 3584 only at the tree stage, 26 only in the routed database.

- At FF the endpoints that hold repair left at its margin lost at most 5.4 ps
  on the way to the routed database (scan shift between different branches,
  1st percentile -2.8 ps), and the seven endpoints of ``scan_in`` chains at
  most 5.2 ps. On one leaf or one parent they lost at most 1.4 ps.
  Functional, port input, port output and crossing endpoints at the margin
  all gained. None of these endpoints has less than 11.6 ps routed.
- Away from the margin the losses are larger. At FF a functional D pin lost
  15.0 ps (50.8 to 35.8 ps) and a scan shift SI pin 13.3 ps (29.8 to
  16.6 ps), and at SS ``u_dense/first_1_q$_DFF_P_/SI`` lost 23.6 ps (52.0 to
  28.4 ps). The smallest routed slack at FF, 8.1 ps on
  ``u_pool/max_q[4][58]$_DFFE_PP_/SI``, had 20.0 ps at the tree stage.
- The table cannot show a loss that the repair after global route mended.
  ``u_regs/threshold[6]$_DFF_P_/D``, a crossing from ``cfg_clk``, read 17.1 ps
  at the tree stage, -2.9 ps on the global-route estimate (repair log above)
  and 40.4 ps routed, with two more buffers. Nine of the ten crossing
  endpoints at the margin gained buffers after global route.
- At SS the smallest tree-stage slack of any group is 34.5 ps, about 20 ps
  above the margin, so the SS rows carry no margin figure.

What was not checked
--------------------

- The timer's JSON has four significant digits, so arrivals above 100 ps are
  read in steps of 0.1 ps.
- Only endpoints with at most 60 ps are tabled. At SS that leaves 239
  endpoints for T3.
- A one-corner session places the input delays at a clock arrival of its own
  corner. At the tree stage at FF, ``u_packer/in_data_q[21]$_DFF_P_/D`` reads
  18.09 ps here and 19.99 ps with both corners loaded as in the flow (input
  external delay at 159.13 against 161.02 ps), while register to register
  paths read the same both ways (15.81 ps on
  ``u_cdc_handshake/hold_wdata[21]$_DFF_P_/SI``). The port input slacks here
  are therefore about 2 ps below what hold repair saw, which is why the
  tree-stage port input minimum reads 13.6 ps against the 15 ps margin.
- T3 takes in everything between the tree and the routed database, the repair
  after global route and the ECO and recovery swaps included. They were not
  separated.
- Hold in the functional and shift sign-off modes was not examined, since
  these tables use the flow constraints only.
- ``hold.mk`` ran with a scratch build that had the pre-repair database. The
  case without it was checked with ``make -n`` only (four sessions, and the
  join without ``--prehold``), and the join without ``--prehold`` was run by
  hand on these tables. From release 1.4 on the tree stage writes
  ``cts_prehold.odb`` itself.

Self-test
---------

``scripts/hold_selftest.sh <scratch build> <hold tables> <work folder>`` ran
with the final scripts. It disconnects the output of the first hold buffer
(``hold4123``) in a copy of ``cts.odb`` and runs the Tcl script on that copy,
and on ``final.odb`` with a SPEF that does not exist. It then runs the join
on copies of the tables with ``final_ff.hold_buffers.tsv`` cut to half its
lines, ``cts_ss.endpoints.tsv`` cut to half its bytes, and
``prehold_ss.endpoints.tsv`` removed. Each case must exit non-zero and name
its fault, and the Tcl cases must write no table::

      database: exit 1, refused: hold buffer hold4123 not classed: output of hold4123 is not connected

      FAIL hold-classes: hold buffer hold4123 not classed: output of hold4123 is not connected
      FAIL hold-classes: hold buffer hold5982 not classed: output of hold4123 is not connected
      FAIL hold-classes: hold buffer hold5983 not classed: net net4122 has 0 drivers
      FAIL hold-classes: hold buffer hold6537 not classed: output of hold4123 is not connected
      FAIL hold-classes: hold buffer hold6538 not classed: output of hold4123 is not connected
      FAIL hold-classes: 5 faults in <work>/database/broken.odb at ff, no table written

      spef: exit 1, refused: no parasitics at <work>/spef/missing.spef
      lines: exit 1, refused: <work>/lines/final_ff.hold_buffers.tsv:1330: no end-of-table line, the file is truncated
      bytes: exit 1, refused: <work>/bytes/cts_ss.endpoints.tsv: last line is cut off
      missing: exit 1, refused: <work>/missing/prehold_ss.endpoints.tsv: no such file
    PASS hold-classes self-test: every damaged input refused by name

The open output also leaves the other four buffers of that chain without a
complete trace, and the script names each of them. ``<work>`` was a scratch
folder outside the build. An earlier run of the self-test reported the cut
lines as not refused although the join had refused them, because its expected
message lacked the line number. The self-test was mended and run again.
