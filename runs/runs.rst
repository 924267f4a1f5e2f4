Runs
====

One row for each run that decided something. Slack is functional mode at
the slow corner (SS) for setup and the worst of SS and FF for hold. Up to
placement the clocks are ideal and wires are the placer's estimates; the
global-route rows use propagated clocks and global-route wires; the
sign-off rows are the ``signoff`` command's, on extracted parasitics. Area
is the standard cell area that OpenROAD or ``signoff`` reports, with the
utilization of the core.

==================== ========== ========== ======== ========= ========== ====== ================= ========
Run                  Level      Stage      WNS (ps) TNS (ps)  Hold (ps)  Over-  DRC               Commit
                                                                         flow
==================== ========== ========== ======== ========= ========== ====== ================= ========
lane-synth-depth     gue_lane   synthesis  --       --        --         --     not run           6b3d1c1
lane-place-depth32   gue_lane   placement  +93.8    0         -9.9       0      not run           09d6dc6
top-place-1          gue_top    placement  -545.9   -5,392.6  -9.3       0      not run           none
top-place-2          gue_top    placement  +94.1    0         -14.6      0      not run           09d6dc6
top-place-3          gue_top    placement  +119.8   0         -14.4      2,334  not run           none
top-place-4          gue_top    placement  +94.1    0         -14.6      0      not run           see below
bench-1              gue_top    RTL bench  --       --        --         --     --                6faaa6e
mutants-1            gue_top    mutants    --       --        --         --     --                070afe1
mutants-2            gue_top    mutants    --       --        --         --     --                see below
lane-route-1         gue_lane   routing    +25.2    0         +10.0      0      0 (router)        d06a8ad
lane-signoff-1       gue_lane   sign-off   +38.1    0         +6.7       0      0                 see below
top-route-1          gue_top    routing    -265.1   -7,810.8  -46.7      38,745 54,591 (router)   0a1d672
lane-signoff-2       gue_lane   sign-off   +37.7    0         +7.7       0      0                 see below
top-route-2          gue_top    routing    -39.9    --        -16.3      0      0 (router)        see below
top-signoff-1        gue_top    sign-off   -50.2    -199.9    -16.3      0      0 (router)        9361e33
top-signoff-2        gue_top    sign-off   -50.2    -199.9    -16.3      0      7 (V7.AUX.1)      fcfe7d6
top-route-3          gue_top    routing    -76.5    --        -20.0      0      0 (router)        75e526b
top-signoff-3        gue_top    sign-off   -27.4    -27.4     -20.0      0      gds/cells only    75e526b
top-signoff-4        gue_top    LVS, DRC   --       --        --         --     0 judged          see below
lane-signoff-3       gue_lane   sign-off   +37.7    0         +7.7       0      0                 208d17b
lane-eco-1           gue_lane   ECO        +9.0     0         +8.6       0      0                 208d17b
top-route-4          gue_top    routing    -250.1   --        -111.8     0      0 (router)        see below
lane-signoff-4       gue_lane   sign-off   +37.7    0         +7.7       0      0                 ee812bc
lane-eco-2           gue_lane   ECO        +9.0     0         +8.6       0      0                 ee812bc
top-route-5          gue_top    glob. rte  -281.9   --        -50.2      0      not run           ee812bc
top-route-6          gue_top    glob. rte  -128.5   -5,622.6  -21.4      0      not run           f8ea77d
top-route-7          gue_top    routing    -34.4    --        -2.4       0      0 (router)        0dc1a15
top-signoff-5        gue_top    sign-off   -75.5    --        -2.4       0      0                 0dc1a15
top-eco-1            gue_top    ECO        -95.0    --        -4.4       0      0                 fe7c31b
top-signoff-6        gue_top    sign-off   -24.8    --        +11.0      0      0                 d3e133d
top-route-8          gue_top    glob. rte  --       --        --         > 0    not run           d3e133d+
top-eco-2            gue_top    ECO        -33.5    --        +0.2       0      0                 d3e133d
top-signoff-7        gue_top    sign-off   -24.6    --        +11.2      0      0                 832d2e2
top-eco-3            gue_top    ECO        -19.6    --        +0.8       0      0                 7042de1
top-route-9          gue_top    glob. rte  -118.7   -2,063.1  -63.7      0      not run           7042de1+
top-route-10         gue_top    glob. rte  --       --        --         220    not run           7042de1+
top-route-11         gue_top    glob. rte  -263.8   --        -96.9      3      not run           7042de1+
top-route-12         gue_top    rtd. rep.  --       --        --         0      509 (router)      7042de1+
top-route-13         gue_top    routing    -33.6    --        +7.6       0      55 (rtd. rep.)    054127a
top-route-14         gue_top    clock tree +36.9    0         --         --     not run           054127a+
top-route-15         gue_top    rtd. rep.  --       --        --         0      55 (router)       054127a+
clean-signoff-1      gue_lane   sign-off   +37.7    0         +7.7       0      0                 054127a
clean-signoff-1      gue_top    sign-off   -31.1    --        > 0        0      see record        054127a
clean-signoff-1      gue_top    ECO        -71.0    --        > 0        0      see record        054127a
top-route-16         gue_top    rtd. rep.  --       --        --         0      55 (router)       36557ac
top-route-17         gue_top    rtd. rep.  -59.1    --        +10.2      0      0                 bcdbce3
top-route-18         gue_top    rtd. rep.  -49.7    --        +10.2      0      0                 eef827f
top-route-19         gue_top    rtd. rep.  +28.2    0         +10.1      0      0                 9565835
top-route-20         gue_top    rtd. rep.  -59.1    --        +11.8      0      0 (router)        9565835
top-route-21         gue_top    rtd. rep.  +28.2    0         +10.1      0      0                 9c1d6fa
clean-signoff-2      gue_lane   sign-off   +37.7    0         +7.7       0      0                 eef827f
clean-signoff-2      gue_lane   ECO        +9.0     0         +8.6       0      0                 eef827f
clean-signoff-2      gue_top    sign-off   -51.8    --        +10.0      0      0                 eef827f
clean-signoff-2      gue_top    ECO        -97.7    --        +8.6       0      0                 eef827f
top-route-22         gue_top    rtd. rep.  +47.7    0         +10.0      0      0                 24e7cb7
top-route-23         gue_top    rtd. rep.  +25.6    0         -8.1       0      0                 24e7cb7+
top-route-24         gue_top    glob. rte  -219.0   -11,671.4 +28.2      0      not run           8b1ff96+
top-route-25         gue_top    clock tree --       --        --         --     not run           8b1ff96+
top-route-26         gue_top    rtd. rep.  --       --        --         --     320 (router)      8b1ff96+
top-route-27         gue_top    rtd. rep.  --       --        --         0      0 (router)        8b1ff96+
top-route-28         gue_top    rtd. rep.  +44.6    0         -41.8      0      0 (router)        8b1ff96+
clean-signoff-3      gue_lane   sign-off   +37.7    0         +7.7       0      0                 24e7cb7
clean-signoff-3      gue_lane   ECO        +9.0     0         +8.6       0      0                 24e7cb7
clean-signoff-3      gue_top    sign-off   +40.1    0         +10.3      0      0                 24e7cb7
clean-signoff-3      gue_top    ECO        +23.1    0         +8.8       0      0                 24e7cb7
top-route-29         gue_top    rtd. rep.  +44.9    0         +10.7      0      0                 bee1cff
top-route-30         gue_top    rtd. rep.  +39.7    0         +10.6      0      0                 bee1cff
top-eco-4            gue_top    ECO        +23.0    0         +9.2       0      0 (router)        1c4b079
top-eco-5            gue_top    ECO        +22.5    0         +5.3       0      0 (router)        4a072b7
clean-signoff-4      gue_lane   rtd. rep.  +37.7    0         +7.7       0      1,145 (router)    1c4b079
top-route-31         gue_top    rtd. rep.  +39.8    0         +10.4      0      0 (router)        ec9a668
lane-eco-3           gue_lane   ECO        +9.0     0         +8.6       0      636 (router)      4a072b7
top-eco-6            gue_top    ECO        +22.5    0         +7.2       0      0 (router)        628720a
clean-signoff-5      gue_lane   sign-off   +37.7    0         +7.7       0      0                 628720a
clean-signoff-5      gue_lane   ECO        +9.0     0         +8.6       0      0                 628720a
clean-signoff-5      gue_top    sign-off   +46.4    0         +9.9       0      0                 628720a
clean-signoff-5      gue_top    ECO        +32.4    0         +7.1       0      0                 628720a
lane-repeat-1        gue_lane   finish     --       --        --         0      --                ecfe747
clean-signoff-6      gue_lane   ECO        +9.0     0         +8.6       0      0 (router)        0a3a910
clean-signoff-7      gue_lane   sign-off   +37.7    0         +7.7       0      0                 69a7121
clean-signoff-7      gue_lane   ECO        +9.0     0         +8.6       0      0                 69a7121
clean-signoff-7      gue_top    rtd. rep.  -31.6    --        +7.6       0      57 (router)       69a7121
clean-signoff-7      gue_top    sign-off   +39.8    0         +10.4      0      0                 69a7121
clean-signoff-8      gue_lane   sign-off   +37.7    0         +7.7       0      0                 f687462
clean-signoff-8      gue_lane   ECO        +9.0     0         +8.6       0      0                 f687462
clean-signoff-8      gue_top    rtd. rep.  -33.2    --        +7.7       0      52 (router)       f687462
clean-signoff-8      gue_top    sign-off   +40.3    0         +10.6      0      0                 f687462
clean-signoff-8      gue_top    ECO        +22.9    0         +7.1       0      0                 f687462
==================== ========== ========== ======== ========= ========== ====== ================= ========

============================ ================================== =================================
Run                          Area                               Instances
============================ ================================== =================================
lane-synth-depth             4,106 um2 at depth 32 (synthesis)  16,474 cells with the five macros
lane-place-depth32           4,709 um2, 54% of the core         19,451 placed
lane-signoff-1               3,569 um2 of cells, 57.8% with     20,147 placed, without fill
                             macros and taps
lane-signoff-2               3,570 um2 of cells, 57.8%          20,145 placed, without fill
top-place-2                  42,754 um2 with the four lanes     32,771 placed, of them 4 lanes
top-signoff-3                5,342 um2 of the top's own cells   34,761 cells without taps and
                                                                fill, and the 4 lanes
============================ ================================== =================================

The whole engine therefore has about 4 x 19,451 + 32,767 = 110,571 placed
instances, taps included.

top-place-3 tried a full 6 um channel between the south lanes and the band
macros, and top-place-4 went back to seven rows (1.89 um), since the lanes'
M5 pins are reached over the macros, whose shapes end on M4; both are in
the record *top-place-1*. top-place-4 repeats top-place-2 exactly, and its
commit is the one that records it.

mutants-2 ran on the bench of the commit that adds its record, and
lane-signoff-1 and lane-signoff-2 on the flow and bench of the commit that
adds their record. top-route-1's slack figures are flat timing of the
hierarchy in OpenSTA (``make flat-timing``), not the top's own sign-off.
top-route-2 ran on the flow of the commit that adds its record; its slack
figures and those of top-route-3 are the repair stage's, on the flow's own
extraction. top-signoff-4 ran on the GDS writer of the commit that adds its
record.

top-place-1 ran on the flow's files before they were first committed,
without the scan exception that it led to, so it has no commit of its own.

Records: *lane-synth-depth*, *lane-place-depth32*, *top-place-1* (which
also covers top-place-2) *bench-1*, *mutants-1*, *mutants-2*,
*lane-route-1*, *lane-signoff-1*, *top-route-1*, *lane-signoff-2*,
*top-route-2*, *top-signoff-1*, *top-signoff-2*, *top-route-3*,
*top-signoff-3*, *top-signoff-4*, *lane-signoff-3*, *lane-eco-1*, *top-route-4*,
*top-route-5* (which also covers lane-signoff-4 and lane-eco-2), *top-route-6* and *top-route-7*
(which also covers top-signoff-5), *top-eco-1*, *top-signoff-6*, *top-route-8* and
*top-eco-2*, *top-signoff-7*, *top-eco-3*, *top-route-9*, *top-route-10*, *top-route-11*, *top-route-12*, *top-route-13*, *top-route-14*, *top-route-15*, *clean-signoff-1*, *top-route-16*, *top-route-17*, *top-route-18*, *top-route-19*, *top-route-20*, *top-route-21*, *clean-signoff-2*, *top-route-22*, *top-route-23*, *top-route-24*, *top-route-25*, *top-route-26*, *top-route-27*, *top-route-28*, *clean-signoff-3*, *top-route-29*, *top-route-30*, *top-eco-4*, *top-eco-5*, *clean-signoff-4*, *top-route-31*, *lane-eco-3*, *top-eco-6*, *clean-signoff-5*, *lane-repeat-1*, *clean-signoff-6*, *clean-signoff-7* and *clean-signoff-8* in this folder. clean-signoff-8 is ``make signoff`` from an empty build folder at f687462, the top's stages on 12 threads, and its sign-off phase run again at afe4109 in the same clone with every stage kept and the same figures; its lane and top sign-off and ECO rows are its sign-off runs, and its top routed-repair row is that repair's first reading of the extracted route, with the router's markers after it (undone there). clean-signoff-7 is ``make signoff`` from an empty build folder at 2b5ecf4 and 69a7121, whose stage inputs equal 7336dbf's; its lane rows and its top sign-off row are its sign-off runs; its top routed-repair row is that repair's first reading of the extracted route, with the router's markers after it (undone there); the ECO'd top had not been judged when it was recorded. clean-signoff-6 is ``make signoff`` from an empty build folder at 0a3a910, with later commits pulled in as its record gives; its row is the lane ECO's reading of its extraction, since its sign-off phase had not run when it was recorded. lane-repeat-1 rebuilt the lane from an empty folder and compared every output with clean-signoff-5's: all equal (its row has no slack of its own). clean-signoff-5 is clean-signoff-4's ``make signoff`` started again at the commits its record gives; its rows are from its last ``make signoff``, at efe6651, which kept every stage and ran the sign-off phase in full (the frozen rows equal the earlier runs by hand on the same databases); the release runs of tag v1.1 judged the same databases. top-eco-4 to top-eco-6, top-route-31 and lane-eco-3 ran by hand on the scripts of the commits given, on clean-signoff-3's make-built databases or on top-route-30's and top-route-31's routes of them, with partial sign-off runs (``--only timing``); lane-eco-3's slack figures are its extraction's, and it was stopped in its incremental route. top-eco-5 ran an earlier form of the last ECO step than the commit that records it (one buffer a clock leaf). clean-signoff-4 is ``make signoff`` from a clean checkout of 1c4b079, stopped in the lane's routed clock step; its row gives the lane's extraction before that step and the router's markers when it was stopped. clean-signoff-3 is ``make signoff`` from one clean checkout of 24e7cb7, every stage of both levels in both states. top-route-29 and top-route-30 ran the routed clock step of bee1cff by hand, on top-route-22's database and on clean-signoff-3's, each with a partial sign-off run. top-route-24 ran the floorplan change that its record gives, which was not committed, and was stopped in detailed routing; top-route-25 ran with one setting changed and was stopped after the clock tree; top-route-26 to top-route-28 are probes by scripts outside the repository; top-route-26 was stopped in detailed routing. clean-signoff-2 started from an empty build folder at cc88544 and was moved to eef827f after the top's route, so it is not one clean-checkout run (see its record). top-route-16 to top-route-23 ran on top-route-13's route, and top-route-23 with the change that its record gives, which was not committed; top-route-20's figures are the undo session's own reading of the extraction; the slack figures of top-route-17 to top-route-19, top-route-21 to top-route-23 are those of ``signoff run --only timing``, a partial run, and their DRC column is the router's. clean-signoff-1 is ``make signoff`` from a clean checkout; its top rows are the unrepaired route (its routed repair failed), its hold passes at both levels (the figure was not read out), and its lane ECO row equals lane-eco-2's. top-route-13's slack figures are the routed repair's reading of the extracted route before it failed; top-route-14 stopped after the clock tree, whose repair figure it gives, and top-route-14 and top-route-15 ran with the changes that their records give, which were not committed. top-route-9 to top-route-12 ran on 7042de1 with the clock tree and routed repair changes that
their records give, which were not committed; top-route-9 was stopped in detailed routing,
top-route-10 and top-route-11 failed in global route, top-route-12 in the routed repair's incremental route, and top-route-11's figures are those of its first repair round. top-route-8 ran on d3e133d with one RTL change
that its record gives and that was not committed; its global route did not
converge and it was stopped, so it has no slack figure. top-route-7's slack figures
are the repair stage's, on the flow's own extraction; its global-route
figures are in its record. top-signoff-5 ran on top-route-7's route before
the routed repair, whose incremental route had not ended.
top-route-4 ran on the flow of the commit that adds its record; its slack
figures are the repair stage's, on the flow's own extraction.
