Runs
====

One row per run that decided something. Slack figures are at SS in the
functional mode, with 5% OCV, 10% on the SRAMs and the specified uncertainty.
Before clock tree synthesis the clocks are ideal, so hold figures there are
only indicative. ``runs/signoff.csv`` holds the figures of the last whole
signoff run, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place_1
     - dd0d3d2
     - detailed placement
     - +57.1
     - 0
     - -14.6 (FF, ideal clocks)
     - 0
     - not routed
     - 7,466.5
     - ``place_1.rst``
   * - route_1, first tree
     - 417e975
     - clock trees
     - -152.5
     - -26,923
     - -28.8 (FF)
     - not run
     - not routed
     - 7,976.7
     - ``route_1.rst``
   * - route_1
     - 417e975
     - GDS
     - +28.0
     - 0
     - +1.7 (FF)
     - 0
     - 0 router, 0 deck
     - 7,781.3
     - ``route_1.rst``
   * - signoff_1
     - 27cf192
     - whole signoff run, electrical failed
     - +28.0
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 7,781.3
     - ``signoff_1.rst``
   * - signoff_2
     - 247bf70
     - whole signoff run after the ECO, SIGNOFF PASS
     - +28.0
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 7,781.3
     - ``signoff_1.rst``
   * - signoff_3, trial
     - 2e2cea5
     - Vt recovery on the working-tree database, swap list refused
     - +28.1
     - 0
     - +2.7 (FF, flow constraints)
     - 0
     - not run
     - 7,781.3
     - ``signoff_3.rst``
   * - signoff_3
     - e850eb4
     - clean checkout, recovery, whole signoff run, SIGNOFF PASS
     - +27.7
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 7,781.9
     - ``signoff_3.rst``
   * - signoff_4
     - 960dc87, dc04f72
     - three clean-checkout runs, stopped in the slew ECO
     - +26.2 to +28.4 (extracted)
     - 0
     - -1.3 to +1.9 (FF, extracted)
     - 0
     - 0 router
     - 7,781.9 to 7,788.0
     - ``signoff_4.rst``
   * - signoff_5
     - a620335
     - one make signoff from a clean checkout, SIGNOFF PASS
     - +24.9
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 7,893.8
     - ``signoff_5.rst``
   * - repeat_1, one-clock shift trial
     - a2b5bc4
     - clean checkout, whole signoff run, SIGNOFF PASS (lock not judged)
     - +21.3
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 7,891.4
     - ``repeat_1.rst``
   * - repeat_1
     - bf40dc8
     - second build to the GDS, equal DEF checksums at every stage
     - +27.8 (extracted)
     - 0
     - +9.5 (FF, extracted, before recovery)
     - 0
     - 0 router
     - 7,890.3
     - ``repeat_1.rst``
   * - signoff_6
     - bf40dc8
     - one make signoff beside the locked limits, SIGNOFF PASS
     - +27.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 7,890.3
     - ``signoff_6.rst``
   * - release_1
     - bf40dc8
     - ``signoff run --release`` on the ``signoff_6`` database
     - +27.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 7,890.3
     - ``release_1.rst``
   * - slew_1
     - bf40dc8
     - clock slew traced in the ``signoff_5`` and ``signoff_6`` databases
     - +27.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 7,890.3
     - ``slew_1.rst``
   * - trial_1
     - fa4bd1e
     - two copies routed in a top, on the 1.0 and 1.1 abstracts
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router; 424 and 0 wires over an obstruction
     - 7,890.3
     - ``trial_1.rst``
   * - liberty_1
     - 52508dd
     - 1.0 and 1.1 Liberty views against flat timing
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 7,890.3
     - ``liberty_1.rst``
   * - signoff_7
     - 52508dd
     - one make signoff beside the locked limits, SIGNOFF PASS with
       ``rebuilt``, equal DEF checksums at every stage
     - +27.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 7,890.3
     - ``signoff_7.rst``
   * - release_2
     - 52508dd
     - ``signoff run --release`` on the ``signoff_7`` database
     - +27.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 7,890.3
     - ``release_2.rst``
   * - tree_1
     - 06d8880
     - clock trees rebuilt from the placed database of release 1.1, judged
       at the tree stage and global route
     - +2.3 (global route)
     - 0
     - +15.0 (FF, global route)
     - 0
     - not routed
     - 7,897.2
     - ``tree_1.rst``
   * - signoff_8
     - 06d8880
     - one make signoff beside the locked limits, SIGNOFF PASS with
       ``rebuilt``; Liberty comparison failed on two ports
     - +31.0
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 7,897.2
     - ``signoff_8.rst``
   * - repeat_2
     - 06d8880
     - a second make signoff of the same commit, equal DEF checksums at every
       stage
     - +31.0
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 7,897.2
     - ``repeat_2.rst``
   * - release_3
     - 06d8880
     - ``signoff run --release`` on the ``signoff_8`` database
     - +31.0
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 7,897.2
     - ``release_3.rst``
   * - grid_1
     - 606eeef
     - static drop of release 1.2 split by level, candidate grids solved on
       its database, and the placed database of the chosen grid
     - -1.5 (placement)
     - -1.5
     - not timed
     - 0
     - not routed
     - 7,446.5
     - ``grid_1.rst``
   * - signoff_9
     - 852e8ac
     - one make signoff beside the locked limits, SIGNOFF PASS with
       ``rebuilt`` and the 1.2% drop goal; Liberty comparison passed
     - +15.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,855.0
     - ``signoff_9.rst``
   * - repeat_3
     - f34bddd
     - a second build of the same flow, equal DEF checksums at every stage
     - +15.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,855.0
     - ``repeat_3.rst``
   * - release_4
     - 852e8ac
     - ``signoff run --release`` on the ``signoff_9`` database
     - +15.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,855.0
     - ``release_4.rst``
   * - hold_1
     - 852e8ac
     - hold buffers of release 1.3 classed by leaf relation, with the tree
       before hold repair and the estimate-to-route change of hold slack
     - +15.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,855.0
     - ``hold_1.rst``
   * - setup_1
     - 852e8ac, 06d8880
     - worst setup paths of releases 1.3 and 1.2 traced stage by stage
     - +15.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,855.0
     - ``setup_1.rst``
   * - recover_1
     - 83c913b
     - two Vt recovery trials on the first build of the release 1.4 flow
     - +15.0 (flow)
     - 0
     - +6.2 (FF, flow)
     - 0
     - 0
     - 7,709.7
     - ``recover_1.rst``
   * - signoff_10
     - 7b7c932
     - one make signoff beside the locked limits, SIGNOFF PASS with
       ``rebuilt`` and the 1.2% drop goal; hold buffers 630
     - +16.3
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,708.9
     - ``signoff_10.rst``
   * - repeat_4
     - 1cc061f
     - a second build of the same flow, equal DEF checksums at every stage
     - +16.3
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,708.9
     - ``repeat_4.rst``
   * - release_5
     - 7b7c932
     - ``signoff run --release`` on the ``signoff_10`` database
     - +16.3
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,708.9
     - ``release_5.rst``
   * - spares_1
     - 916e0e2
     - the spare pool on the final database, ``make spare-check`` passes
     - +6.4
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 8,052.1 (7,930.0 function, 122.1 spares)
     - ``spares_1.rst``
   * - data_1
     - 916e0e2
     - data transition and fanout by stage and class, release 1.4 against 1.5
     - +6.4
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 8,052.1
     - ``data_1.rst``
   * - signoff_11
     - 7d01110
     - one make signoff beside the locked limits, SIGNOFF PASS with
       ``rebuilt``, the 1.2% drop goal and the data limits; 1,228 spares
     - +6.4
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 8,052.1
     - ``signoff_11.rst``
   * - repeat_5
     - 916e0e2
     - a second build of the same flow, equal DEF checksums at every stage
     - +6.4
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 8,052.1
     - ``repeat_5.rst``
   * - release_6
     - 7d01110
     - ``signoff run --release`` on the ``signoff_11`` database
     - +6.4
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 8,052.1
     - ``release_6.rst``
   * - handshake_1
     - c878f29
     - the bench on the RTL before and after the register port mend
     - not laid out
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``handshake_1.rst``
   * - signoff_12
     - 11b0004
     - one make signoff from a clean checkout, from synthesis, SIGNOFF PASS
       and every own check passing; release 1.6
     - +54.1
     - 0
     - +1.1 (FF, shift output hold)
     - 0
     - 0
     - 8,039.7 (7,920.3 function, 119.4 spares)
     - ``signoff_12.rst``
   * - repeat_6
     - c878f29, 11b0004
     - two more builds of the same flow, equal DEF checksums at every stage;
       the first also passed make signoff whole
     - +54.1
     - 0
     - +1.1 (FF, shift output hold)
     - 0
     - 0
     - 8,039.7
     - ``repeat_6.rst``
   * - release_7
     - 11b0004
     - ``signoff run --release`` on the layout of release 1.6
     - +54.1
     - 0
     - +1.1 (FF, shift output hold)
     - 0
     - 0
     - 8,039.7
     - ``release_7.rst``
