Run records
===========

Each run that decided something about the flow or the floorplan is listed here, with its own record beside it.
Timing is read against a period of 841.7 ps, setup at the slow corner (SS, 0.63 V, 100 C).
Placement runs are read with ideal clocks and placement parasitics, hold is the worst hold slack at SS before any hold repair, and overflow is the global placer's final overflow.
Clock tree and routing runs (R15 to R17) are read with propagated clocks, hold at the fast corner (FF) after the stage's repair, overflow is the global router's, and violations are the detailed router's.

.. table:: runs

   === ========= ======================= ======= ========= ============= ========= ======== ========== ======================== =============================
   run level     stage reached           cells   WNS (ps)  TNS (ps)      hold (ps) overflow violations area (um2), use          record
   === ========= ======================= ======= ========= ============= ========= ======== ========== ======================== =============================
   R01 ctx_lane  synthesis, SLOTS 3 to 5 53,272  -16 (est) n/a           n/a       n/a      n/a        9,064 (cells and macros) :doc:`r01-lane-slots`
   R02 ctx_lane  placement               52,787  +35.88    0             -8.09     0.0986   n/a        9,714, 55.5%             :doc:`r02-partitions-placed`
   R02 ctx_store placement               41,326  +46.86    0             -8.24     0.0993   n/a        32,724, 58.1%            :doc:`r02-partitions-placed`
   R03 ctx_lane  layout check, bad input 53,272  n/a       n/a           n/a       n/a      n/a        n/a                      :doc:`r03-check-bad-input`
   R04 ctx_top   placement               42,416  -368.28   -434,570.78   +13.78    n/a      n/a        136,361, 83%             :doc:`r04-top-first`
   R05 ctx_top   floorplan (regions)     73,299  -248.78   -411,922.13   n/a       n/a      n/a        n/a                      :doc:`r05-top-regions`
   R06 ctx_top   placement               74,312  -446.20   -1,235,248.49 -7.66     0.0993   n/a        141,864, 86%             :doc:`r06-top-pixel-stages`
   R07 ctx_top   placement               64,614  -64.25    -3,779.53     -7.66     0.0991   n/a        139,795, 84.8%           :doc:`r07-top-density`
   R08 all       early sign-off          n/a     n/a       n/a           n/a       n/a      n/a        n/a                      :doc:`r08-early-signoff`
   R09 all       equivalence, bad input  n/a     n/a       n/a           n/a       n/a      n/a        n/a                      :doc:`r09-equivalence`
   R10 ctx_top   placement               67,445  -107.70   -19,292.03    -7.66     n/a      n/a        140,045, 85%             :doc:`r10-top-multiplier`
   R11 ctx_top   placement               64,028  -64.12    -3,401.10     -7.66     n/a      n/a        139,772, 85%             :doc:`r10-top-multiplier`
   R12 ctx_top   placement               64,195  -18.93    -59.48        -7.66     n/a      n/a        139,859, 85%             :doc:`r12-top-decision-port`
   R13 ctx_top   placement               65,938  +34.49    0             -7.66     n/a      n/a        139,840, 85%             :doc:`r13-top-evaluator`
   R14 ctx_top   placement               65,433  -10.61    -16.06        -7.66     0.0989   n/a        139,965, 85%             :doc:`r14-top-lane-views`
   R15 ctx_lane  clock tree              56,922  +14.61    0             +6.59     n/a      n/a        9,907, 57%               :doc:`r15-macro-clock-lead`
   R15 ctx_store clock tree              49,412  +8.05     0             +6.34     n/a      n/a        33,079, 59%              :doc:`r15-macro-clock-lead`
   R16 ctx_lane  detailed route, GDS     58,471  +5.14     0             +12.37    0        0          10,034, 57%              :doc:`r16-lane-routed`
   R17 ctx_store global route (stopped)  n/a     n/a       n/a           n/a       110,729  n/a        n/a                      :doc:`r17-store-global-route`
   R18 ctx_top   placement               64,808  -6.15     -7.45         -7.66     n/a      n/a        139,937, 85%             :doc:`r18-top-channel`
   R19 ctx_store detailed route          n/a     +1.18     0             +11.71    6, trial 0          33,338, 54%              :doc:`r19-store-routed`
   R20 ctx_top   placement               85,075  -172.86   -18,465.44    -7.66     n/a      n/a        145,553, 85%             :doc:`r20-top-clock-tree`
   R20 ctx_top   clock tree              89,881  -121.26   -34,982.52    +1.67     n/a      n/a        145,859, 85%             :doc:`r20-top-clock-tree`
   R21 ctx_top   global route            93,315  -261.96   -138,748.89   -3.73     0        n/a        146,138, 85%             :doc:`r21-top-global-route`
   R22 ctx_lane  detailed route, spares  n/a     +17.10    0             +13.33    n/a      0          10,222, 58%              :doc:`r22-spares`
   R23 ctx_top   placement               n/a     +15.21    0             -7.66     n/a      n/a        145,234, 85%             :doc:`r23-top-placement`
   R24 ctx_lane  sign-off, whole         61,027  +6.44     0             +3.45     n/a      0          10,228, 58.9%            :doc:`r24-lane-signoff`
   R25 ctx_store sign-off, whole         54,998  -4.51     -6.27         +11.98    n/a      0          33,376, 54.7%            :doc:`r25-store-signoff`
   R26 ctx_top   detailed route          n/a     n/a       n/a           n/a       0        2,086      145,880, 85%             :doc:`r26-top-routed`
   R27 ctx_lane  sign-off, whole         52,779  +10.70    0             +13.04    n/a      0          n/a                      :doc:`r27-repair-rounds`
   R27 ctx_store sign-off, whole         41,310  +0.93     0             +11.70    n/a      0          n/a                      :doc:`r27-repair-rounds`
   R27 ctx_top   global route            n/a     -211.44   n/a           -0.72     n/a      n/a        n/a                      :doc:`r27-repair-rounds`
   R28 ctx_top   detailed route          n/a     -160.75   -94,508.79    +0.78     n/a      0          n/a                      :doc:`r28-top-routed`
   R29 ctx_top   detailed route          n/a     -299.26   -96,219.06    +3.85     n/a      0          n/a                      :doc:`r28-top-routed`
   R30 ctx_top   detailed route          n/a     -54.18    -20,523.11    +0.69     n/a      0          146,278, 86%             :doc:`r28-top-routed`
   R31 ctx_top   sign-off, not finished  66,350  -51.62    -17,110       -0.95     n/a      0          n/a                      :doc:`r31-top-signoff`
   R32 ctx_top   sign-off, whole         66,350  -51.62    -17,110       -0.95     n/a      0          n/a                      :doc:`r32-top-signoff`
   R33 flat      timing, joined nets     n/a     -52.93    -5,170.74     -2.88     n/a      n/a        n/a                      :doc:`r33-flat-timing`
   R34 ctx_top   detailed route          66,253  -149.00   -74,192.57    +5.00     n/a      0          n/a                      :doc:`r34-race-fix`
   R34 ctx_top   sign-off, slack alone   66,253  -151.50   -74,260       +6.39     n/a      0          n/a                      :doc:`r34-race-fix`
   R35 model     cycle model, 9 steps    n/a     n/a       n/a           n/a       n/a      n/a        n/a                      :doc:`r35-cycle-model`
   R36 all       RTL steps, bench        n/a     n/a       n/a           n/a       n/a      n/a        n/a                      :doc:`r36-throughput-rtl`
   R37 ctx_lane  global route, 7 trials  54,782  +5.54     n/a           n/a       202      n/a        10,303, 59%              :doc:`r37-lane-bus-floorplan`
   R37 ctx_lane  detailed route          56,484  +8.73     0             +11.72    178      0          11,016, 63%              :doc:`r37-lane-bus-floorplan`
   R37 ctx_store detailed route          42,275  +1.22     0             +12.07    703      0          32,946, 54%              :doc:`r37-lane-bus-floorplan`
   R38 ctx_top   detailed route          117,236 -122.18   -68,918.02    +3.20     798      0          154,893, 82%             :doc:`r38-top-revised`
   R39 ctx_top   placement, trials A-D   125,963 -43.38    -615.14       -7.66     n/a      n/a        155,608, 83%             :doc:`r39-decision-path`
   R39 ctx_top   detailed route          125,963 +0.18     0             +5.11     n/a      0          156,592, 83%             :doc:`r39-decision-path`
   R40 ctx_lane  detailed route          65,284  +8.28     0             +12.85    239      0          11,016, 62%              :doc:`r40-outlines`
   R40 ctx_store detailed route          52,446  +8.69     0             +10.22    491      0          33,516, 56%              :doc:`r40-outlines`
   R41 ctx_top   placement               127,747 -61.15    -739.62       -7.66     n/a      n/a        156,907, 83%             :doc:`r41-evaluator-pipeline`
   R41 ctx_top   detailed route          127,747 +0.06     0             +6.74     n/a      0          158,004, 84%             :doc:`r41-evaluator-pipeline`
   R42 ctx_lane  sign-off, whole         56,476  +14.49    0             +12.29    n/a      0          17,899, n/a              :doc:`r42-lane-signoff`
   R43 ctx_store sign-off, whole         42,259  +0.85     0             +11.27    n/a      0          61,929, n/a              :doc:`r43-store-signoff`
   R44 ctx_top   ECO stage               127,747 +7.78     0             +6.29     n/a      0          158,000, 84%             :doc:`r44-top-eco`
   R45 ctx_top   B0 metal ECO            127,747 +7.70     0             +6.33     n/a      0          158,000, 84%             :doc:`r45-b0`
   R46 ctx_top   sign-off, two partial   127,747 +7.2      0             +4.6      n/a      0          158,000, 84%             :doc:`r46-top-signoff`
   R47 ctx_top   sign-off, whole run     127,747 +7.2      0             +4.6      n/a      0          158,000, 84%             :doc:`r47-top-signoff-whole`
   R48 ctx_top   B0 names, store mutants 127,747 +7.70     0             +6.33     n/a      0          158,000, 84%             :doc:`r48-b0-names-store-mutants`
   R49 ctx_top   placement               129,237 -123.96   n/a           -7.66     n/a      n/a        n/a                      :doc:`r49-reset-crossings`
   R49 ctx_top   placement               129,237 +21.89    0             -7.66     n/a      n/a        157,307, 83%             :doc:`r49-reset-crossings`
   R49 ctx_top   ECO stage               129,237 +7.94     0             +3.89     n/a      0          158,367, 84%             :doc:`r49-reset-crossings`
   R50 ctx_top   B0 metal ECO            129,237 +6.80     0             +3.34     n/a      0          158,367, 84%             :doc:`r50-b0-overrun`
   R51 ctx_top   sign-off, whole run     129,232 +7.9      0             +1.4      n/a      0          158,367, 84%             :doc:`r51-top-signoff-whole`
   R52 ctx_top   B0 sign-off, whole run  129,114 +8.3      0             +1.4      n/a      0          158,367, 84%             :doc:`r52-b0-signoff-whole`
   R53 ctx_top   B0 sign-off, whole run  129,114 +8.3      0             +1.4      n/a      0          158,367, 84%             :doc:`r53-b0-signoff-pass`
   R54 ctx_top   B0 equivalence, 2 steps 129,114 n/a       n/a           n/a       n/a      n/a        n/a                      :doc:`r54-b0-equiv-two-steps`
   === ========= ======================= ======= ========= ============= ========= ======== ========== ======================== =============================

The top's cell counts are its own cells, without the five blocks.
Its area and use include the blocks, which take 77 points of its use.
From R15 on the counts are taken from the stage's DEF without fill, decap and tap cells, which gives 55,063 for the placed lane of R02.

The counts are those of the revised design's synthesis (run R36); the top's includes the pool of 48 beats, about 48,000 cells.

.. table:: cell counts against the plan

   =========== ========= =========== =========
   level       cells     estimate    over
   =========== ========= =========== =========
   ctx_lane    56,484    58,000      -3%
   ctx_store   42,275    35,000      +21%
   ctx_top     117,236   22,000      +433%
   =========== ========= =========== =========

Pictures of the placed levels, with the placement density over the blocks and macros: ``ctx_lane.png``, ``ctx_store.png`` and ``ctx_top.png``.
The routed lane, with its signal wires: ``ctx_lane_routed.png``.
The overflow of R19 is that of a global route on the placement of the same floorplan, before the clock tree.
Sign-off rows (R24, R25) give the command's own figures: setup at SS and hold at FF from its extraction, placed cells, and cell and macro area.
The store has no routed picture, since it stops at global route (R17).
