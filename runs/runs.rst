.. ===========================================================================
.. runs.rst
.. Table of the layout and sign-off runs
.. ===========================================================================

=========
Run table
=========

The table lists every run that decided something, in the order in which they
ran. Slacks are the worst over the SS and FF corners with 5% OCV, estimates
before routing and extracted after it. Area is standard-cell area without
fill, taps or macros. Each run has its record in this folder.

.. table:: Runs

   ====  ==========  =====================================  ==========  ========  ======  ========  ========  ====  ========  =========================
   Run   Level       Change                                 Stage       WNS       TNS     Hold      Overflow  DRC   Area      Record
                                                                        (ps)      (ps)    (ps)                      (um2)
   ====  ==========  =====================================  ==========  ========  ======  ========  ========  ====  ========  =========================
   P1    spica_chan  first placement                        3_place     +86.5     0       -5.0      --        --    --        spica_chan_layout
   P2    spica_chan  routed, parasitics annotated in place  6_route     +52.8     0       -29.5     0         0     3,397     spica_chan_layout
   P3    spica_chan  parasitics written and read as SPEF    6_route     +5.5      0       +11.2     0         0     3,397     spica_chan_layout
   P4    spica_chan  a buffer at every port                 sign-off    +28.3     0       +9.1      0         0     3,444     spica_chan_layout
   P5    spica_chan  macro grid, drop 1.62% to 0.52%        sign-off    +25.0     0       +11.9     0         0     3,439     spica_chan_floorplan
   T1    spica_qrs   first floorplan, scratch views         3_place     +32.1     0       +29.6     --        --    --        spica_qrs_place
   T2    spica_qrs   H-tree, trunk buffers, spine trees     6_route     +55.5     0       +11.5     0         0     2,262     spica_qrs_clock_route
   T3    spica_qrs   partial sign-off                       sign-off    +46.6     0       +7.3      0         0     2,807     spica_qrs_signoff
   F1    slice       flat timing, first budgets             flat        +23.6     0       +8.0      --        --    --        flat_timing
   P6    spica_chan  settings in flops, budgets by group    6_final     +30.0     0       +8.1      0         0     --        signoff_full
   S1    spica_chan  whole sign-off, clean checkout         sign-off    +34.9     0       +8.1      0         0     3,544     signoff_full
   S1    spica_qrs   whole sign-off, clean checkout         sign-off    +95.9     0       +9.0      0         0     2,770     signoff_full
   S1    slice       flat timing, budgets by group          flat        +34.9     0       +8.1      --        --    --        signoff_full
   P7    spica_chan  ports buffered again after repair      sign-off    +36.1     0       +8.1      0         0     3,579     signoff_full
   T4    spica_qrs   final top on the latest partition      sign-off    +53.6     0       +9.3      0         0     --        spica_qrs_signoff
                     views, drop at the stated feed points
   V1    both        bench with checks spread over every    coverage,   --        --      --        --        --    --        verification
                     copy and port (commit 814ee3b)         mutants
   B1    spica_chan  RTL after findings DR-20 and DR-21,    sign-off    +22.5     0       +8.3      0         0     3,626     closure
                     working tree
   B1    spica_qrs   RTL after findings DR-20 and DR-21     sign-off    +129.4    0       +9.8      0         0     --        closure
   B2    spica_qrs   settings nets held to their budget     flat        +22.6     0       +22.2     --        --    --        closure
   B3    spica_qrs   channel pins out of top hold repair    flat        +22.6     0       +22.2     --        --    --        closure
   B4    both        beat-output hold budget -60 in shift   flat        +15.8     0       +22.8     --        --    --        closure
   V2    both        bench without probes (commit 94f2e00)  coverage,   --        --      --        --        --    --        verification
                                                            mutants
   S2    spica_chan  whole sign-off, clean checkout of      sign-off    +22.5     0       +8.3      0         0     3,626     release
                     38e9a41, recorded
   S2    spica_qrs   whole sign-off, clean checkout         sign-off    +76.6     0       +11.5     0         0     2,733     release
   S2    slice       flat timing, budgets by group          flat        +22.6     0       +8.5      --        --    --        release
   S3    spica_chan  release bars, clean checkout of        sign-off    +22.5     0       +8.3      0         0     3,626     release
                     abdffae
   S3    spica_qrs   release bars, hand-off, read-back      sign-off    +76.6     0       +11.5     0         0     2,733     release
   V3    both        cases for survivors 25, 28 and 103     coverage,   --        --      --        --        --    --        verification
                                                            mutants
   V4    both        case for partition survivor 1 (commit  coverage,   --        --      --        --        --    --        verification
                     b6fa594)                               mutants
   S4    spica_chan  whole sign-off, clean checkout of      sign-off    +22.5     0       +8.3      0         0     3,626     release
                     b6fa594, recorded
   S4    spica_qrs   whole sign-off, clean checkout         sign-off    +76.6     0       +11.5     0         0     2,733     release
   S4    slice       flat timing, budgets by group          flat        +22.6     0       +8.5      --        --    --        release
   S5    spica_chan  whole sign-off, clean checkout of      sign-off    +22.5     0       +8.3      0         0     3,626     release
                     b6fa594, record compared
   S5    spica_qrs   whole sign-off, clean checkout         sign-off    +76.6     0       +11.5     0         0     2,733     release
   H1    slice       H-tree figures in OpenSTA on the       clock       --        --      --        --        --    --        release
                     build of run S5
   V5    both        idle macro clock check (commit         mutants     --        --      --        --        --    --        verification
                     daeb873)
   S6    spica_chan  whole sign-off, clean checkout of      sign-off    +22.5     0       +8.3      0         0     3,626     release
                     daeb873, record compared
   S6    spica_qrs   whole sign-off, clean checkout         sign-off    +76.6     0       +11.5     0         0     2,733     release
   S7    spica_chan  whole sign-off, clean checkout of      sign-off    +22.5     0       +8.3      0         0     3,626     release
                     8682dd8, record compared
   S7    spica_qrs   whole sign-off, clean checkout         sign-off    +76.6     0       +11.5     0         0     2,733     release
   S7    slice       flat timing, budgets by group          flat        +22.6     0       +8.5      --        --    --        release
   V6    both        class hold case on the 1.0 RTL and on  bench       --        --      --        --        --    --        verification
                     the 1.1 RTL
   V7    both        whole bench on the 1.1 RTL             bench       --        --      --        --        --    --        verification
   V8    both        coverage and draws on the 1.1 RTL      coverage,   --        --      --        --        --    --        verification
                                                            mutants
   E1    both        first ECO layouts (9b1fda4 and         frozen,     --        --      --        --        --    --        release, section 7
                     before): top equivalence fails, two    equiv
                     hold loads on the wrong class
   E2    both        hold loads settled by their terms      frozen,     --        --      --        --        --    --        release, section 7
                     (c24e5cf)                              equiv
   R1    both        escaped names of new registers         parasitics  --        --      --        --        --    --        release, section 7
                     (3d8e444)
   Q1    spica_chan  every check but the bench's, build of  sign-off    +22.6     0       +8.5      0         0     3,677     release, section 7
                     3d8e444
   Q1    spica_qrs   every check but the bench's            sign-off    +76.7     0       +11.5     0         0     2,779     release, section 7
   S8    spica_chan  whole sign-off, clean checkout of      sign-off    +22.6     0       +8.5      0         0     3,677     release, section 7
                     92caef9, recorded (release 1.1 ECO)
   S8    spica_qrs   whole sign-off, clean checkout         sign-off    +76.7     0       +11.5     0         0     2,779     release, section 7
   S8    slice       flat timing, budgets by group          flat        +22.6     0       +8.5      --        --    --        release, section 7
   S9    spica_chan  release run, clean checkout of         sign-off    +22.6     0       +8.5      0         0     3,677     release, section 7
                     268901b, then hand-off
   S9    spica_qrs   release run, clean checkout            sign-off    +76.7     0       +11.5     0         0     2,779     release, section 7
   S10   spica_chan  release run repeated, clean checkout   sign-off    +22.6     0       +8.5      0         0     3,677     release, section 7
                     of 3c01464, sign-off 1.6d, hand-off
   S10   spica_qrs   release run repeated                   sign-off    +76.7     0       +11.5     0         0     2,779     release, section 7
   S10   both        DRC with seeds 1 to 4 (partition) and  drc         --        --      --        0         --    --        release, section 7
                     1 and 2 (top)
   M1    spica_chan  1.2: one NAND2 spare in each port's    6_final     -76.7     -718.9  +8.7      --        --    --        release_1_2, section 1
                     miss decode
   M2    spica_chan  1.2: two spares at each register's     6_final     +9.7      0       +8.8      --        --    --        release_1_2, section 1
                     data pin, nets on random values alone
   M3    spica_chan  1.2: as M2, nets of exact inputs,      6_final     +14.5     0       +8.8      --        0     3,677     release_1_2, section 1
                     proved equal to the patched RTL
   V9    both        release 1.2 bench on both schedulers   bench       --        --      --        --        --    --        verification, section 15
   S11   spica_chan  1.2 recorded run, clean checkout of    sign-off    +22.8     0       +8.5      0         0     3,677     release_1_2, section 2
                     af55dde
   S11   spica_qrs   1.2 recorded run                       sign-off    +76.7     0       +11.5     0         0     2,779     release_1_2, section 2
   S11   slice       flat timing, budgets by group          flat        +22.8     0       +8.5      --        --    --        release_1_2, section 2
   S12   spica_chan  1.2 release run, clean checkout of     sign-off    +22.8     0       +8.5      0         0     3,677     release_1_2, section 2
                     f93bb8c
   S12   spica_qrs   1.2 release run                        sign-off    +76.7     0       +11.5     0         0     2,779     release_1_2, section 2
   S12   both        failed record: plain mix figure not    record      --        --      --        --        --    --        release_1_2, section 2
                     yet recorded
   R2    both        bench figures recorded alone           bench       --        --      --        --        --    --        release_1_2, section 2
   S13   spica_chan  1.2 release run, clean checkout of     sign-off    +22.8     0       +8.5      0         0     3,677     release_1_2, section 2
                     56cedaa
   S13   spica_qrs   1.2 release run                        sign-off    +76.7     0       +11.5     0         0     2,779     release_1_2, section 2
   S13   both        DRC with further seeds on the 1.2      drc         --        --      --        0         --    --        release_1_2, section 3
                     partition
   A1    spica_chan  1.3 attempt A1: one spare tied to 1,   sign-off    +22.8     0       +8.5      0         --    3,676     release_1_3, section 2
                     four dead gates swept; timing,
                     frozen, goals and routing only
   V10   both        1.3 attempt A2's rule on the whole     bench       --        --      --        --        --    --        release_1_3, section 4
                     bench of release 1.2
   A2    spica_chan  1.3 attempt A2: nine spares select     sign-off    +22.9     0       +8.5      0         0     3,677     release_1_3, section 4
                     the losing mark under the pointer;
                     timing, frozen, goals, routing,
                     equivalence, DRC and LVS groups only
   V11   both        1.3 candidate bench on A2's RTL:       bench       --        --      --        --        --    --        verification, section 16
                     qos fails (DR-35, one DR-29 window)
   A3    both        1.3 attempt A3 (pass at the third      cycle       --        --      --        --        --    --        release_1_3, section 5
                     miss) in the review's cycle model      model
   C1    both        CI alone on a clean checkout of        ci          --        --      --        --        --    --        README, building and
                     9d28ef5: 1,621 s, exit 0                                                                                 testing
   C2    both        CI on a clean checkout of 1b7c9c2,     ci          --        --      --        --        --    --        README, building and
                     beside a DRC run: 1,375 s, exit 0                                                                        testing
   K1    both        2.0 rule variants in the cycle model   cycle       --        --      --        --        --    --        release_2_0, section 2
                     of four schedulers and the allocator   model
   J1    both        first review of the 2.0 rule (79       cycle       --        --      --        --        --    --        design review, DR-38 to
                     cases, phase sweep)                    model                                                             DR-45
   J2    both        second review of the fixed rule (86    cycle       --        --      --        --        --    --        design review, DR-46,
                     cases, 800 random configurations)      model                                                             DR-47
   V12   both        bench of c449e9f: 11 sign-off runs     bench       --        --      --        --        --    --        release_2_0, section 5
                     pass; shared_ports fails 5 of 14
                     cases
   L1    spica_chan  2.0 layout from RTL of 2ae7985;        sign-off    +32.7     0       +8.7      0         0     --        release_2_0, section 3
                     slack, electrical, structure,
                     routing and placement groups only
   L1    spica_qrs   2.0 top from RTL of 2ae7985, same      sign-off    +42.1     0       +9.8      0         0     --        release_2_0, section 3
                     groups
   L1    slice       flat timing, budgets by group          flat        +29.8     0       +8.7      --        --    --        release_2_0, section 3
   S14   spica_chan  whole sign-off of 69cc10e (DR-50       sign-off    +32.9     0       +5.9      0         0     --        release_2_0, section 6
                     fix); bench, mutant, gate-level and
                     drop builds timed out
   S15   spica_chan  whole sign-off of c7f2ba5, clean       sign-off    +32.9     0       +5.9      0         0     --        release_2_0, section 6
                     checkout, patience 2: FAIL on record
                     alone
   S15   spica_qrs   whole sign-off of c7f2ba5: 24 groups   sign-off    +44.1     0       +11.8     0         0     --        release_2_0, section 6
                     passed, mutants, power and drop not
                     ended; slack from a run of its own
   S15   slice       flat timing, budgets by group          flat        +32.9     0       +5.9      --        --    --        release_2_0, section 6
   V13   both        bench of c7f2ba5 built by run S15:     bench       --        --      --        --        --    --        verification, section 18
                     11 sign-off runs pass; shared_ports
                     fails 5 of 14 cases
   S16   spica_chan  record renewed: bench and routing      sign-off    +32.9     0       +5.9      0         0     --        release_2_0, section 7
                     groups with --record (f4cc85b);
                     record group passes on a065dd2
   S16   spica_qrs   whole sign-off of a065dd2 with         sign-off    +44.1     0       +11.8     0         0     --        release_2_0, section 7
                     --record: 28 groups pass, levels
                     fails on run S15's partition report
   S17   spica_chan  whole sign-off of 6184973 in run       sign-off    +32.9     0       +5.9      0         0     --        release_2_0, section 7
                     S16's build: SIGNOFF PASS, record
                     17 of 17
   S17   spica_qrs   levels check alone after the           sign-off    --        --      --        --        --    --        release_2_0, section 7
                     partition's run: PASS
   L2    spica_chan  layout from RTL of 49ed5c4 (DR-51);    sign-off    +72.2     0       +6.9      0         0     --        release_2_0, section 8
                     slack, electrical, routing and size
                     groups only
   L2    spica_qrs   top around the new views, same groups  sign-off    +52.3     0       +6.7      0         0     --        release_2_0, section 8
   L2    slice       flat timing: u_chan2's stored-beat     flat        +45.7     0       +7.5      --        --    --        release_2_0, section 8
                     pins 37.4 ps over their budget: FAIL
   L3    spica_qrs   stored-beat pins bounded in the top    sign-off    +30.7     0       +8.9      0         0     --        release_2_0, section 8
                     flow (31fd247), same groups
   L3    slice       flat timing, budgets by group          flat        +23.4     0       +7.5      --        --    --        release_2_0, section 8
   S18   spica_chan  whole make signoff --record, clean     sign-off    +72.2     0       +6.9      0         0     --        release_2_0, section 8
                     checkout of 2b8064f: SIGNOFF PASS,
                     lock compared
   S18   spica_qrs   same run: SIGNOFF PASS, 30 groups,     sign-off    +30.7     0       +8.9      0         0     --        release_2_0, section 8
                     levels included
   S18   slice       flat timing and every own check of     flat        +23.4     0       +7.5      --        --    --        release_2_0, section 8
                     the same build: PASS
   V14   both        bench of 2b8064f in the simulator:     bench       --        --      --        --        --    --        verification, section 19
                     DR-51 case passes; shared_ports
                     fails 5 of 14 cases
   V15   both        two-stage allocator (46b595a,          bench       --        --      --        --        --    --        verification, section 20
                     f094bec) in the simulator: 25
                     shared-port windows pass, seeds 1-6
   F19   spica_chan  function groups of 58af287, clean      sign-off    --        --      --        --        --    --        release_2_0, section 9
                     checkout: bench, coverage, mutants
                     29/30 and 18/20 pass
   F19   spica_qrs   same run: mutants 27/30 and 18/20      sign-off    --        --      --        --        --    --        release_2_0, section 9
   F20   both        function groups of 8154d2c (model      sign-off    --        --      --        --        --    --        release_2_0, section 9
                     change): same results as F19
   L4    spica_chan  layout of f2bd5cb, clean checkout;     sign-off    +43.7     0       +7.4      0         0     --        release_2_0, section 9
                     run P19: slack, electrical and
                     layout groups
   L4    spica_qrs   top at density 0.40, 28 spare          sign-off    +51.0     0       +9.3      0         0     --        release_2_0, section 9
                     groups; run P19, same groups
   L4    slice       flat timing and own checks: PASS       flat        +32.5     0       +8.0      --        --    --        release_2_0, section 9
   ====  ==========  =====================================  ==========  ========  ======  ========  ========  ====  ========  =========================

Run S11 is the figure source of the README for release 1.2, and the release
runs S12 and S13 judged the same layouts; S12 failed only its record check. Run S8 was the figure source of release 1.1,
and runs S9 and S10 (its release runs) gave the same figures.
``runs/signoff.csv`` holds the figures recorded by run S18 at both levels
(written by ``make signoff SIGNOFF_FLAGS=--record``), and the file of release
1.2's commit holds run S11's. Run S2 was the figure source of release 1.0. Run S1 was the
figure source before the review fixes. Run V1 judged only coverage and
mutants, on the bench of commit 814ee3b: the partition caught 27 of 30
mutants (17 of 20 in control) with 99.5% of lines and 98.2% of branches, the
slice 26 of 30 (17 of 20) with 99.7% and 98.7%. Its DRC column counts the
markers of rules that the kit's stock blocks do not break; the stock rules'
markers (16,909 in the partition, 107,380 at the top) are counted apart by
sign-off.
