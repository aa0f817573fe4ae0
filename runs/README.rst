Runs
====

One row for each run that reached a stage worth recording. Slack is in ps at
the SS corner with 5% derates and 30 ps setup uncertainty, hold at FF unless
noted. Area is standard-cell area with taps, macros excluded. Records of the
runs that decided something are in this folder, named by date and subject.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``lookup-synth`` trial
     - 9396d10
     - partition
     - synthesis
     - +2 (estimate)
     - 0
     -
     -
     -
     - 1,860
   * - ``top-synth`` trial
     - 017e81f
     - top
     - synthesis
     - +49
     - 0
     -
     -
     -
     - 2,147
   * - ``lookup-place``
     - 270e8e8
     - partition
     - placement
     - +227
     - 0
     - +17 (ideal clocks)
     - 0
     -
     - 2,314
   * - ``lookup-place``, shared scan scripts, pins moved
     - d37cb20
     - partition
     - placement
     - +199
     - 0
     -
     - 0
     -
     - 2,319
   * - ``top-place``
     - 3504e4e
     - top
     - placement
     - +220
     - 0
     -
     - 0
     -
     - 2,963
   * - ``lookup-final``
     - 794aa76
     - partition
     - routed, ECO
     - +202.6
     - 0
     - +16.5 (SS +45.0)
     - 0
     - 0
     - 2,597

   * - ``lookup-final``, strong output buffers, sign-off
     - cfdbde0
     - partition
     - routed, SIGNOFF PASS
     - +186
     - 0
     - +14.7
     - 0
     - 0
     - 2,526

   * - ``top-final``, first routed top
     - 498dee4
     - top
     - routed, ECO
     - +60.3
     - 0
     - +8.5 (SS +28.7)
     - 0
     - 0
     - 2,963
   * - ``top-final``, scan-enable tree, fences at placement, grid-aligned
       floorplan
     - 0cbc3ab
     - top
     - routed, ECO
     - +83.9 (sign-off +100.6)
     - 0
     - +10.1 (SS +35.9)
     - 0
     - 0
     - 2,970
   * - ``top-final``, pclk scan chains on pclk budgets in func
     - c510787
     - top
     - routed, ECO
     - +40.6
     - 0
     - +10.2 (SS +40.3)
     - 0
     - 0
     - 3,257

   * - ``signoff run`` of the top, third run
     - c510787
     - top
     - sign-off, FAIL on drc only
     - +64.0
     - 0
     - +3.2
     - 0
     - 64 deck markers
     - 2,955

   * - ``lookup-final``, supply vias off the SRAM pin edges, sign-off and
       release
     - 8a5eb4e
     - partition
     - routed, SIGNOFF PASS
     - +186
     - 0
     - +14.7
     - 0
     - 0 (four draws)
     - 2,526
   * - ``top-final``, supply vias cut at strap ends, hold ECO to 20 ps
     - 0852c0d
     - top
     - routed, ECO
     - +40.5
     - 0
     - +20.0 (SS +54.9)
     - 0
     - 0
     - 3,025
   * - ``signoff run`` of the top, fixed vias
     - 0852c0d
     - top
     - sign-off, FAIL only on the two emptied pending rows
     - +63.0
     - 0
     - +12.5
     - 0
     - 0 (four draws)
     - 3,025

   * - ``signoff run`` of the 1.1 top (ECO)
     - 9d5dced
     - top 1.1
     - sign-off, SIGNOFF PASS
     - +63.0
     - 0
     - +12.5
     - 0
     - 0 (four draws)
     - 3,025
   * - ``fast-lookup-place``, 1.2 GHz grade, first trial (period alone)
     - before c2fea15 (working tree)
     - partition 1.2
     - placement
     - +85.4 (ideal clocks)
     - 0
     -
     - 0
     -
     - 2,305
   * - ``fast-top-place``, first trial (1.0 scan budgets)
     - before c2fea15 (working tree)
     - top 1.2
     - placement
     - -166.7 (96 scan ports)
     - -7,367
     -
     - 0
     -
     -
   * - ``fast-top-final``, second trial (scan ports 200 ps)
     - before c2fea15 (working tree)
     - top 1.2
     - routed, ECO
     - +44.6 (placed -24.9)
     - 0
     - +20.0
     - 0
     - 0
     -
   * - ``signoff run`` of ``atu_lookup_fast``
     - f13d52d
     - partition 1.2
     - sign-off, SIGNOFF PASS
     - +81.1
     - 0
     - +14.7
     - 0
     - 0 (four draws)
     - 2,490
   * - ``signoff run`` of ``atu_top_fast``, 1.0 pins copied
     - f13d52d
     - top 1.2
     - sign-off, FAIL only on levels and record (no rows yet)
     - +97.6
     - 0
     - +12.5
     - 0
     - 0
     - 3,200
   * - ``make signoff``, clean checkout, all five levels
     - c2144a9
     - top 1.2
     - sign-off, SIGNOFF PASS at every level
     - +97.6
     - 0
     - +12.5
     - 0
     - 0 (four draws)
     - 3,200

   * - ``atu_lookup_deep`` sign-off
     - 763cf6e
     - partition 1.3
     - sign-off, SIGNOFF PASS
     - +170.3
     - 0
     - +15.4
     - 0
     - 0 (default draw)
     - 2,881
   * - ``atu_top_deep`` sign-off, third pass
     - 763cf6e
     - top 1.3
     - sign-off, SIGNOFF PASS (own IR share 1.77%, over 1.5%)
     - +140.7
     - 0
     - +4.0
     - 32 at global route, 0 after
     - 0 (default draw)
     - 3,142
   * - ``atu_top_deep`` trial, M7 at 2.56 um
     - 763cf6e with the pitch at 2.56 um
     - top 1.3
     - sign-off without partition power (drop not measured)
     - +73.6 (flow)
     - 0
     - +20.0 (flow)
     - 0
     - 0 (default draw)
     - 3,078
   * - ``atu_lookup_deep`` sign-off, same layout rebuilt
     - c2c7d62
     - partition 1.3
     - sign-off, SIGNOFF PASS; DRC ``--seed 2``, ``3``, ``4``
     - +170.3
     - 0
     - +15.4
     - 0
     - 0 (four draws)
     - 2,881
   * - ``atu_top_deep``, M7 at 2.56 um, hold margin into the partitions
     - c2c7d62
     - top 1.3
     - sign-off: all checks pass but the record (first-pass figures); IR 1.47%;
       figures recorded at 113ed47; DRC ``--seed 2``, ``3``, ``4`` (3 and
       4 run at b68a466)
     - +89.2
     - 0
     - +18.8
     - 7 at global route, 0 after
     - 0 (four draws)
     - 3,111
   * - clean-checkout ``make signoff``, all seven levels
     - 1c51f18 (rest by hand at 8452c8d)
     - all
     - SIGNOFF PASS at all seven, the derivative with ``--release``; own
       checks, IR shares and hand-offs pass
     - +89.2 (derivative top)
     - 0
     - +18.8 (derivative top)
     - 0
     - 0 (default draws)
     - DEFs as 1.2 and c2c7d62
   * - ``atu_top_deep`` trial, M7 at 1.28 um
     - c2c7d62 with the pitch at 1.28 um
     - top 1.3
     - grid stage: PSM-0069, partitions' VSS cut off
     -
     -
     -
     -
     -
     -
   * - ``atu_top_deep`` trial, scan-out nets on M4 to M7
     - c2c7d62 with the layer range
     - top 1.3
     - final (flow), not kept
     - +61.3 (flow)
     - 0
     - +20.0 (flow)
     - 0
     -
     -
   * - clean-checkout ``make signoff``, all seven levels
     - afda11b
     - all
     - stopped: memory ran out with three tops' sign-off runs side by side
     -
     -
     -
     -
     -
     -
   * - clean-checkout ``make signoff``, all seven levels, uninterrupted
     - b68a466
     - all
     - SIGNOFF PASS at all seven, the derivative with ``--release``; own
       checks, IR shares and hand-offs pass; 3 h 00 min
     - +89.2 (derivative top)
     - 0
     - +18.8 (derivative top)
     - 0
     - 0 (default draws)
     - DEFs as 1.2 and c2c7d62
   * - ``atu_top_deep_eco`` ECO trial, ``BUFx4`` repeaters
     - b55978e with the first stage
     - top 1.4
     - ECO stage (flow), 22 pins over 320 ps, not kept
     - -1.1 (flow, ``scan_out[11]``)
     - -1.1
     - +20.0 (flow)
     - 78 at incremental global route, 0 after
     - 0 (router)
     -
   * - ``atu_top_deep_eco`` ECO trials of the crossings
     - as above, variants
     - top 1.4
     - ECO stage (flow), crossings 211 to 388 ps, the last kept
     - +80.0 (flow)
     - 0
     - +16.4 to +19.7 (flow)
     - 81 to 737, 0 after
     - 0 (router)
     -
   * - ``atu_top_deep_eco`` partial sign-off (``frozen``, ``equiv``,
       ``slack``, ``electrical``, ``sdc``)
     - fb5244c
     - top 1.4
     - FAIL on frozen only (two ``except`` names matched no change); 673
       nets routed anew
     - +89.1
     - 0
     - +18.8
     - 0
     -
     -
   * - ``atu_top_deep_eco`` sign-off with ``--record``
     - fb5244c, configuration of this record's commit
     - top 1.4
     - SIGNOFF PASS (31 passed); IR 1.47% (VSS 1.45%)
     - +89.1
     - 0
     - +18.8
     - 0
     - 0 (default draw)
     - 3,157 (224 cells added, 6 removed)
   * - ``atu_top_deep_eco`` sign-off with ``--release``
     - 3d8fcd6 (layout of fb5244c)
     - top 1.4
     - SIGNOFF PASS (32 passed, release), after the partition's own run again
       on its GDS (first attempt: FAIL on levels and record)
     - +89.1
     - 0
     - +18.8
     - 0
     - 0 (default draw)
     - 3,157
   * - clean-checkout ``make signoff``, all eight levels
     - ea16b8b
     - all
     - stopped: the disk filled during the tops' runs, after the builds and
       three partitions' SIGNOFF PASS
     -
     -
     -
     -
     -
     -
   * - ECO stage of release 1.5 on the three routed tops
     - db98188 to a39050c
     - tops 1.5
     - routed, 86, 86 and 89 cells added, 21 removed each, 0 router and
       antenna violations
     - +40.5, +96.7, +80.0 (stage's own timing)
     - 0
     - +19.6, +19.5, +19.6 (stage's own timing)
     - 0
     - 0
     -
   * - partial sign-off of the three 1.5 tops (``--only``, no DRC)
     - a39050c
     - tops 1.5
     - stopped: memory ran out beside CI and the clean run; ``atu_top_eco``
       ended by the kernel, the others stopped by hand
     -
     -
     - +18.9 (``atu_top_deep_eco``)
     -
     -
     -
   * - clean-checkout ``make signoff``, six levels of release 1.5
     - 8d71260
     - all
     - SIGNOFF PASS at all six levels (the derivative's with ``--release``), own checks and hand-offs passed; 2 h 57 min
     - +63.1, +97.5, +89.1
     - 0
     - +12.5, +12.6, +18.9
     - 0
     - 0 (default draw)
     - 3,030, 3,205, 3,162

Records
-------

- ``2026-12-23-trial-synthesis.rst``: cell counts against the plan
- ``2026-12-23-early-signoff.rst``: the first early sign-off of the partition
- ``2026-12-23-keepout-gaps.rst``: the load of the gaps beside the keep-out
- ``2026-12-23-lookup-route.rst``: clock tree, routing and hold ECO of the
  partition
- ``2026-12-23-top-route.rst``: clock trunk, routing and ECO of the top
- ``2026-12-23-top-closure.rst``: slews, setup margin and track grid of the
  top
- ``2026-12-23-lookup-signoff.rst``: the partition's sign-off run
- ``2026-12-23-own-checks.rst``: the project's own checks on both routed
  levels
- ``2026-12-23-top-signoff.rst``: the top's sign-off runs
- ``2026-12-23-depth-synthesis.rst``: cell counts at depths 255 and 1,023
- ``2026-12-23-drc-closure.rst``: the two DRC classes, the extra draws of
  the deck and the hold and IR margins
- ``2026-12-23-handoff-views.rst``: the top's timing model against flat
  timing, the standalone SDCs, scan shift on the routed netlists and the
  reset sweeps
- ``2026-12-23-grade-1.2.rst``: the 1.2 GHz grade, from the 1.1 paths by
  class through the trials, the review, the pin copy and the denser M7
  straps to its sign-off
- ``2026-12-23-release.rst``: the final sign-off from a clean checkout and
  the release runs
- ``2026-12-23-release-1.1.rst``: the C6 test on both releases, the review of
  the fix, the ECO stage, the sign-off of the 1.1 top and its own checks
- ``2026-12-24-derivative-rtl.rst``: the depth as a build setting with the
  released netlists unchanged, synthesis at 1,023, the models and the benches
  at both depths
- ``2026-12-24-deep-first-pass.rst``: the derivative's floorplans, keep-out,
  spine budgets, clock relay, M7 pitch, sign-off of both levels and own checks
- ``2026-12-24-release-1.3.rst``: the top's IR share and hold fixed at their
  causes, the bench time, CI side by side, the DRC draws of the derivative,
  the released levels rebuilt, and the clean-checkout run of release 1.3
- ``2026-12-24-release-1.3-clean-run.rst``: the attempt at afda11b stopped on
  memory, the scheduling fix, the uninterrupted clean-checkout run of
  b68a466 over all seven levels, and the top's DRC draws ``--seed 3`` and
  ``4``
- ``2026-12-25-release-1.4-eco.rst``: the slews that the ECO top's limit
  found, the ``ID`` cone copy and its proofs, the trials of the ECO stage,
  its sign-off and own checks, and the slews of the released tops
- ``2026-12-25-release-1.4-ports.txt``: before and after of each buffered
  output net (generated by ``make deep-eco-ports``)
- ``2026-12-25-release-1.5.rst``: the APB reset change and its review, the
  carried-pop bench test and crossing model, the ECO stage on the three tops,
  the widened rule check, the partial runs stopped on memory and the
  clean-checkout run of the six delivered levels
