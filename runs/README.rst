Runs
====

One row for each run of the flow that decided something. WNS and TNS are
setup at ss_100C_1v60 in ``func``, hold (ns) is at ff_n40C_1v95, both with ideal
clocks and placement parasitics, except groute_2, whose timing uses the
global route's parasitics. Overflow is the global router's total. Area is
the synthesized cell area, or the placer's standard-cell area after repair;
a dash is a figure that was not recorded.

===========  ========  ==========  ========  =========  ========  ========  ========  ==========
Run          Commit    Stage       WNS (ns)  TNS (ns)   Hold      Overflow  DRC       Area (um2)
===========  ========  ==========  ========  =========  ========  ========  ========  ==========
synth_1      eda1454   synthesis   --        --         --        --        --        616,337
place_1      eda1454   placement   -2.132    -504.2     +0.046    --        --        --
place_2      5b181fc   placement   -0.983    -36.0      +0.047    --        --        --
groute_1     5b181fc   global      --        --         --        156,032   --        --
                       route
place_3      9419712   placement   -0.971    -6.0       +0.046    --        --        781,777
groute_2     9419712   global      -1.85     -48.6      --        123,631   --        --
                       route
place_4      8b05c19   placement   -0.185    -1.28      +0.047    --        --        --
cts_1        9419712   clock tree  -0.011    -0.016     +0.072    --        --        --
place_5      a2bfc53   global      --        --         --        void      --        --
                       route
place_6      a2bfc53   placement   -1.338    --         --        --        --        --
groute_3     a2bfc53   global      --        --         --        366,566   --        --
                       route
place_7      031782b   placement   +0.331    0.0        +0.046    --        --        --
groute_4     031782b   global      --        --         --        394,859   --        --
                       route
groute_5a    031782b   global      -0.787    --         --        425,728   --        --
                       route
groute_5b    031782b   global      -0.684    --         --        373,957   --        --
                       route
groute_5c    031782b   global      -0.787    --         --        266,599   --        --
                       route
groute_5d    031782b   global      +0.331    --         --        295,759   --        --
                       route
groute_5e    031782b   global      -1.622    --         --        296,335   --        --
                       route
place_8      774b570   placement   -0.137    --         +0.047    --        --        676,237
groute_6     774b570   global      --        --         --        293,688   --        --
                       route
groute_7     (port)    global      +0.246    --         --        262,200   --        --
                       route
place_9      4a9fd7a   placement   +0.160    --         +0.047    --        --        663,695
groute_8     4a9fd7a   global      --        --         --        188,543   --        --
                       route
cts_2        4a9fd7a   clock tree  +0.021    0.0        +0.076    --        --        --
cts_3        c3d73af   clock tree  -0.003    -0.003     +0.071    --        --        --
groute_9a    (derate)  global      +0.160    --         --        53,026    --        --
                       route
groute_9b    (dens.)   global      +0.230    --         --        132,974   --        --
                       route
groute_9c    2246d8f   global      +0.275    --         --        47,726    --        --
                       route
groute_9d    (dens.)   global      -0.646    --         --        41,795    --        --
                       route
cts_4        2246d8f   clock tree  +0.019    0.0        +0.057    --        --        --
route_1      2246d8f   global      --        --         --        19,995    --        --
                       route
groute_10a   (dens.)   global      +0.587    --         +0.046    8,389     --        --
                       route
groute_10b   (6 thr.)  global      +0.382    --         +0.046    15        --        --
                       route
groute_10    0ca3a34   global      +0.382    --         +0.046    15        --        --
                       route
cts_5        0ca3a34   clock tree  +0.069    0.0        +0.090    --        --        --
route_2a     47f632b   global      -4.033    -77.84     -0.138    181       --        --
                       route
route_2b     47f632b   global      --        --         --        181       --        --
                       route
route_2c     9a2f39a   global      -0.040    -0.048     -0.076    433       --        --
                       route
route_2d     9a2f39a   global      -0.040    -0.048     -0.076    433       --        --
                       route
route_2e     9a2f39a   detailed    --        --         --        433       4,332     --
                       route
route_2f     (derate)  global      -1.404    --         -0.191    42,968    --        --
                       route
groute_11a   (derate)  global      --        --         --        157,904   --        --
                       route
groute_11b   (0.30)    global      --        --         --        60,118    --        --
                       route
route_3      738321f   detailed    --        --         --        433       1,166     --
                       route
route_3a     (trial)   detailed    --        --         --        433       95,187    --
                       route
route_3b     (parts)   detailed    --        --         --        433       121,433   --
                       route
groute_12a   (pad)     global      -0.226    -1.216     +0.046    84        --        --
                       route
groute_12b   (0.35)    global      +0.114    0.0        +0.046    833       --        --
                       route
groute_13a   (region)  global      -0.052    -0.100     -0.007    1,783     --        --
                       route
groute_13b   (rd)      global      -0.324    -1.249     +0.083    456       --        --
                       route
groute_13c   3ed1f6e   global      -0.206    -0.319     +0.044    132       --        --
                       route
groute_13d   (0.25)    global      -0.205    -1.665     +0.079    76        --        --
                       route
route_3c     eaa025f   detailed    --        --         --        433       93,591    --
                       route
route_4a     f5f0820   detailed    --        --         --        132       DRT-1231  --
                       route
route_4b     23b26e9   detailed    --        --         --        132       111       --
                       route
route_4c     9e604dc   detailed    --        --         --        132       4,660     --
                       route
route_4d     (one)     detailed    --        --         --        132       82,880    --
                       route
route_4      b300e1d   detailed    -1.155    -40.93     +0.055    132       0         --
                       route
eco_1        b300e1d   routed      -13.650   -133.22    +0.095    --        0         --
                       repair
signoff_1    b300e1d   sign-off    -13.658   --         +0.069    --        0         1,034,200
signoff_0a   8bc71eb   sign-off    --        --         --        --        --        --
                       trial
groute_14a   (corr.)   clock tree  -2.168    -41.93     +0.076    --        --        --
groute_14b   034e2aa   global      --        --         --        172       --        --
                       route
groute_14c   (diodes)  global      -0.355    -0.580     +0.062    172       --        --
                       route
eco_2        034e2aa   routed      -5.297    -163.91    +0.084    --        0         --
                       repair
route_5      30b5608   detailed    +0.024    0.0        +0.024    186       2         --
                       route
eco_3        30b5608   routed      +0.169    0.0        +0.101    --        0         --
                       repair
signoff_2    30b5608   sign-off    -0.327    -1.897     -0.356    --        2         1,132,580
route_6      0be492b   detailed    +0.195    0.0        +0.072    177       3         --
                       route
probe_6      (probe)   clock tree  --        --         --        --        --        --
route_7      cb8b148   detailed    -0.104    -0.203     +0.044    183       0         --
                       route
probe_7      (probe)   clock tree  --        --         --        --        --        --
eco_4        e569e39   routed      -3.055    -18.263    -0.124    --        0         --
                       repair
eco_5        a1288f4   routed      -3.055    -18.263    -0.124    --        0         --
                       repair
signoff_3    a1288f4   sign-off    -0.107    -0.211     -0.432    --        0         1,124,647
signoff_3r   a1288f4   sign-off    --        --         --        --        0         --
                       routing
release_0    a1288f4   release     --        --         --        --        --        --
                       run
release_1    26001e7   release     -0.107    -0.211     -0.432    --        0         1,124,647
                       run
cts_6a       (probe)   clock tree  +0.347    0.0        +0.087    --        --        --
cts_6b       (probe)   clock tree  --        --         --        --        --        --
cts_6c       (probe)   clock tree  +0.280    0.0        +0.087    --        --        --
cts_6d       (probe)   clock tree  +0.213    0.0        +0.087    --        --        --
cts_6e       (review)  clock tree  +0.213    0.0        +0.087    --        --        --
route_8      97f9a6f   detailed    +0.195    0.0        +0.036    235       0         --
                       route
probe_8      (probe)   clock tree  --        --         --        --        --        --
eco_6        97f9a6f   routed      -2.775    -15.534    -0.270    --        --        --
                       repair
eco_6b       (probe)   routed      -2.775    -15.534    -0.270    --        --        --
                       repair
eco_7        (probe)   routed      --        --         --        --        1,680     --
                       repair
eco_8        97f9a6f   routed      +0.197    0.0        +0.075    --        0         --
                       repair
signoff_4    97f9a6f   sign-off    +0.195    0.0        +0.028    --        0         1,128,935
eco_9        e7b6469   routed      +0.148    0.0        +0.076    --        0         --
                       repair
signoff_5    e7b6469   sign-off    +0.195    0.0        +0.028    --        0         1,128,935
release_2    e7b6469   release     +0.195    0.0        +0.028    --        0         1,128,935
                       run
signoff_0b   af47cbe   sign-off    --        --         --        --        --        --
                       trial
signoff_0c   af47cbe   sign-off    --        --         --        --        0         --
                       trial
signoff_0d   af47cbe   sign-off    --        --         --        --        --        --
                       trial
rep_1        3e97d10   clock tree  +0.391    --         --        --        --        --
place_10     (8 thr.)  placement   -0.193    --         --        --        --        --
place_11     (520)     placement   -0.189    --         --        --        --        --
cts_7a       (probe)   clock tree  --        --         --        --        --        --
cts_7b       (probe)   clock tree  --        --         --        --        --        --
cts_7c       (probe)   clock tree  --        --         --        --        --        --
cts_7d       (probe)   clock tree  --        --         --        --        --        --
cts_7e       (probe)   clock tree  --        --         --        --        --        --
cts_7f       (probe)   clock tree  +0.301    0.0        +0.080    --        --        --
groute_15    (probe)   global      +0.195    --         +0.070    246       --        --
                       route
ant1         (probe)   detailed    +0.195    --         +0.037    --        1,090     --
                       route
ant2         (probe)   detailed    --        --         --        --        1         --
                       route
route_9      e9929f3   detailed    --        --         --        --        --        --
                       route
route_10     cd92045   global      -0.311    -0.818     +0.026    159       --        --
                       route
cts_8a       (probe)   clock tree  +0.284    0.0        +0.084    --        --        --
cts_8b       (probe)   clock tree  +0.284    0.0        +0.084    --        --        --
cts_8c       (probe)   clock tree  --        --         --        --        --        --
groute_16    (probe)   global      +0.094    0.0        +0.026    --        --        --
                       route
route_11     b10eda1   global      +0.271    0.0        -0.023    152       --        --
                       route
route_12     2f1d713   clock tree  --        --         --        --        --        --
route_13     0700f4f   detailed    +0.183    0.0        +0.058    172       340       --
                       route
eco_10       0700f4f   routed      -6.467    --         +0.101    --        0         --
                       repair
signoff_6    0700f4f   sign-off    +0.098    0.0        +0.058    --        5         1,141,300
release_3    0700f4f   release     +0.098    0.0        +0.058    --        5         1,141,300
                       run
release_3b   0700f4f   release     +0.098    0.0        +0.058    --        5         1,141,300
                       run
route_14a    ca31797   synthesis   --        --         --        --        --        --
route_14     9554bb5   detailed    +0.272    0.0        +0.061    159       0         --
                       route
signoff_r14  9554bb5   sign-off    --        --         --        --        --        --
eco_11       8d8e03d   routed      +0.269    --         +0.061    --        0         --
                       repair
signoff_7a   375538e   sign-off    --        --         --        --        --        --
signoff_7    375538e   sign-off    +0.269    0.0        +0.060    --        0         1,140,768
release_4a   375538e   release     +0.269    0.0        +0.060    --        0         1,140,768
                       run
release_4b   375538e   release     +0.269    0.0        +0.060    --        0         1,140,768
                       run
route_16     799ba7a   detailed    +0.341    0.0        +0.073    180       0         --
                       route
eco_12       799ba7a   routed      +0.182    --         +0.073    --        0         --
                       repair
signoff_8    799ba7a   sign-off    +0.181    0.0        +0.073    --        0         1,141,395
release_5    799ba7a   release     +0.181    0.0        +0.073    --        0         1,141,395
                       run
place_12     113de26   placement   --        --         --        --        --        --
route_17a    42148f8   synthesis   --        --         --        --        --        --
gatesim_1    78ea2c2   gate sim    --        --         --        --        --        --
route_17     42148f8   detailed    +0.261    0.0        +0.079    163       0         --
                       route
eco_13       42148f8   routed      +0.257    --         +0.079    --        0         --
                       repair
signoff_9    78ea2c2   sign-off    +0.256    0.0        +0.072    --        0         1,149,464
signoff_9b   356c0f0   sign-off    +0.256    0.0        +0.072    --        0         1,149,464
trace_17     (probe)   clock       --        --         --        --        --        --
                       arrivals
feed_probe0  (probe)   routed      --        --         --        --        --        --
                       repair
feed_probe1  (probe)   routed      +0.159    --         -0.022    --        --        --
                       repair
feed_probe2  (probe)   routed      +0.261    --         -0.022    --        --        --
                       repair
feed_probe3  (probe)   routed      +0.261    --         +0.054    --        --        --
                       repair
eco_14a      9436fc2   routed      --        --         --        --        --        --
                       repair
eco_14       22e4ebb   routed      +0.261    --         +0.079    --        0         --
                       repair
signoff_10   22e4ebb   sign-off    +0.260    0.0        +0.072    --        0         1,149,491
release_6    a9b00f4   release     +0.260    0.0        +0.072    --        0         1,149,491
                       run
trace_18     (probe)   clock       --        --         --        --        --        --
                       arrivals
annot_1      (probe)   parasitics  --        --         --        --        --        --
eco_14r      bf43cc8   routed      +0.261    --         +0.079    --        0         --
                       repair
route_19     8078718   clock tree  +0.252    0.0        +0.078    --        --        --
route_19     8078718   global      +0.394    0.0        +0.100    121       --        --
                       route
feed_test1   (probe)   routed      --        --         --        --        --        --
                       repair
feed_test2   (probe)   routed      --        --         --        --        --        --
                       repair
feed_test3   (probe)   routed      +0.216    --         +0.068    --        817       --
                       repair
route_19     8078718   detailed    +0.373    0.0        +0.061    --        0         --
                       route
port_1       (probe)   parasitics  --        --         --        --        --        --
eco_orig     8078718   routed      --        --         --        --        --        --
                       repair
eco_15       7cfdd45   routed      --        --         --        --        1,265     --
                       repair
pending_1    (probe)   early       --        --         --        --        --        --
                       sign-off
pending_2    538e03c   early       --        --         --        --        --        --
                       sign-off
feed_test4   6f94fd8   routed      --        --         --        --        --        --
                       repair
route_20     eed9510   clock tree  --        --         +0.078    --        --        --
route_20     eed9510   global      --        --         +0.100    --        --        --
                       route
eco_e1       05f2e15   routed      --        --         --        --        29        --
                       repair
route_21     05f2e15   clock tree  +0.252    0.0        +0.078    --        --        --
route_21     05f2e15   global      +0.394    0.0        +0.100    --        --        --
                       route
route_21     05f2e15   detailed    +0.215    --         +0.063    --        0         --
                       route
route_21     05f2e15   routed      +0.216    --         +0.058    --        0         --
                       repair
signoff_11   05f2e15   sign-off    +0.211    0.0        +0.057    --        0         1,151,220
port_2       (probe)   routed      --        --         --        --        --        --
                       repair
lift_test    (probe)   routed      --        --         --        --        --        --
                       repair
route_21b    9144153   routed      --        --         --        --        --        --
                       repair
trim_test    (probe)   routed      --        --         --        --        --        --
                       repair
route_22     9144153   clock tree  +0.218    0.0        +0.083    --        --        --
route_22     9144153   global      +0.158    0.0        +0.100    183       --        --
                       route
route_22b    9144153   global      +0.188    0.0        +0.102    178       --        --
                       route
route_22     9144153   detailed    +0.205    --         +0.080    --        1         --
                       route
route_22     9144153   routed      +0.204    --         +0.080    --        0         --
                       repair
signoff_12   9144153   sign-off    +0.203    0.0        +0.079    --        0         1,150,885
===========  ========  ==========  ========  =========  ========  ========  ========  ==========

cts_1 to cts_4 are timed with propagated clocks, the other rows with ideal
clocks. groute_7 ran the RTL of 031782b with the read port of 4a9fd7a alone,
which was never a commit of its own, and groute_9a, 9b and 9d ran the
netlist of 4a9fd7a with the settings in groute_9.rst. The WNS of the
groute_5 rows is that of their placement. place_5's global route printed a
void resource table (GRT-0113) and was stopped. place_6 used the placer's
routability mode and its run log only, and the floorplans and settings of
the groute_5 runs are in groute_5.rst. Overflow totals are only comparable
at the same number of congestion iterations: groute_1, groute_2 and cts_1
used 10 or 30, groute_3 to groute_10 used 20, and route_1 (the route stage's
global route after the cts_4 tree) used 30. From groute_10 on the SRAMs
stand in two columns (runs/groute_10.rst); groute_10a placed at a density of
0.50 and groute_10b at six threads, both with the settings of 0ca3a34
otherwise. The route_2 rows are timed with global-route parasitics after the
route stage's repair (route_2a and route_2f before repair), and route_2e's
DRC figure is the detailed router's count after its ninth pass; that route
had not finished (runs/route_2.rst). route_2f, groute_11a and groute_11b
used met1 to met4 derates of 0.6, 0.45, 0.2 and 0.15, and groute_11b placed
at a density of 0.30 (placed WNS -0.392 ns). route_2b (repair_design on
global-route parasitics) and route_2d (antenna repair at global route) were
stopped before detailed routing. Two runs were stopped without a figure: a
detailed route of the row floorplan's cts_4 tree, stopped in its global
route once the columns had routed, and a clock tree of groute_10a's
placement at a density of 0.50, stopped when 0.40 was chosen. route_3 is the
detailed route of route_2e's saved global route with the flow of 738321f,
and its DRC figure is the router's count after pass 17, the last before it
was stopped (451 after pass 16, runs/route_3.rst). route_3a ran two passes
of that route, saved them and went on from the saved wires in a second run,
whose first pass gave the DRC figure, and was stopped there. route_3b ran
the two saved parts of the detailed route with one pass each
(runs/route_3.rst). groute_12a and groute_12b ran the netlist of af47cbe
with one site of cell padding on each side and with a placement density of
0.35, and their WNS and hold are placed figures (runs/groute_12.rst).
The groute_13 rows ran the netlist of eaa025f with a placement region for the
two ID tables and the address table (13a), the placer's routability mode
(13b), soft blockages over the SRAM columns at a density of 0.30 (13c, adopted)
and at 0.25 (13d); their timing is with global-route parasitics after the
route stage's repair (runs/groute_13.rst). route_4 is the detailed route of
groute_13c in its saved stages and eco_1 the routed repair after it, both
timed with extracted parasitics; their DRC figure is the router's count at
the end (runs/route_4.rst). Five detailed routes were stopped: route_3c,
the saved-part route of route_2e's placement, in pass 2 of part 1 when
groute_13c was adopted (its figure is the count at 90% of that pass, after
136,998 and 95,139, as in route_3);
route_4a, part 2 of route_4, on DRT-1231 and then in its third restart when
the reset nets were cleared beforehand instead; route_4b, route_4's last
stage with 64 passes, after pass 7, when the pass limit was cut; route_4c,
the last stage with diode repair, after the seventh pass of the route that
followed the diodes; and route_4d, the whole detailed route in one run from
groute_13c's global route (droute.tcl started from 6_groute.odb), in pass 2
once route_4's part 2 had run clean (runs/route_4.rst). signoff_0a to signoff_0d ran
sign-off checks on route_2e's global route without signal wires, taken
through the finish stage (0a with the finish stage of 8bc71eb, the others
after its rename of af47cbe); signoff_0c's DRC figure is for that GDS
(runs/signoff_0.rst). signoff_1 is the first whole sign-off run, on the
final database and GDS of route_4 and eco_1; its hold is the worst over every
corner and mode, its DRC figure is the deck's on the GDS and its area the
final cell area (runs/signoff_1.rst, runs/signoff.csv).
route_7's WNS and hold are the route stage's reading of its extraction
(SDC read before the SPEF); eco_4 and eco_5 are the candidate of the routed
repair on its own extraction, both rejected by its verdict, and their hold is
at ff_n40C_1v95. signoff_3 is the sign-off of route_7's detailed route, its
hold the worst over every corner and mode (shift, ss_100C_1v60), and its DRC
figure is the deck's on the GDS; release_1 is the release run on the same
build with signoff_3's pending list, release_0 the release run started
beside signoff_3 and stopped after the machine ran out of memory, and
signoff_3r the routing check on the same build afterwards, without it (router
violations 0; runs/signoff_3.rst). probe_7 is uncommitted scripts on route_7's
databases (runs/route_7.rst).
cts_6a to cts_6d are uncommitted tests of the new clock tree stage on
route_7's placement, with propagated clocks (cts_6b stopped on a script
error), cts_6e the same test of the review commit e3c5e3c, and probe_8 a shift-mode report of route_8's clock tree database
(runs/route_8.rst). route_8's WNS and hold are the route stage's reading of
its extraction. eco_6,
eco_6b and eco_7 ran the routed repair on a copy of route_7's routed database
(eco_6 with the repair of 97f9a6f; eco_6b with no congestion rounds in its
incremental global route, uncommitted; eco_7 with guides bounded by each
rerouted net's pins, uncommitted, stopped after five passes with the router
violations shown); eco_8 is route_8's own repair, rejected by its verdict
with 124 slew pins, and eco_9 the same with the reset nets' first guides
restored (commit e7b6469), rejected with 86. Their WNS and hold are each candidate's own extraction.
signoff_4 is the sign-off of route_8's detailed route; its hold is the worst
over every corner and mode (ff_n40C_1v95) and its area the final cell area
(runs/route_8.rst, runs/signoff_4.rst). signoff_5 signed off the same route
again after eco_9, with the pending list of e7b6469: SIGNOFF OPEN, no check
failed; release_2 is the release run on that build (release 1.1).
rep_1 is the tree stage of a clean clone of 3e97d10 at 12 threads on the
host that made route_8, identical to route_8's through that stage
(runs/cts_7.rst); its WNS is route_8's tree-stage figure, which it repeated.
place_10 is 3e97d10's placement at eight threads and place_11 route_8's flow
at 12 threads with nets split at 520 um, both on route_8's scan database.
cts_7a to cts_7f are uncommitted tests of the tree stage at four threads on
route_8's placement and on place_10 or place_11; their port-register and
clock-slew counts are in runs/cts_7.rst, and cts_7f's WNS and hold are its
figures on route_8's placement. groute_15 is the route stage of e9929f3 on
cts_7f's database, its figures after repair on global-route parasitics.
ant1 and ant2 are uncommitted probes of diodes after the detailed route on a
copy of route_8's routed database, their WNS and hold from ant1's own
extraction; ant2's DRC figure is the router's count at its last reading,
before the machine's shutdown cut it off (runs/antenna_2.rst). route_9, a
clean build of e9929f3, was cut off by the same shutdown and left no figure.
route_10 to route_13 are clean builds on the next host (runs/route_13.rst):
route_10 (cd92045) was stopped in its detailed route and route_11 (b10eda1)
after its global route, whose figures after repair are given, and route_12
(2f1d713) stopped in its tree stage on an error; cts_8a to
cts_8c are uncommitted tree-stage probes on route_10's placement, and
groute_16 the route stage of cd92045 with a last setup repair on route_10's
tree database, at two threads. route_13 (0700f4f) is the build of release
1.2: its WNS and hold are the detailed route stage's reading of its
extraction, its overflow the global route's at the start of the detailed
route and its DRC figure the router's count at the end, after the antenna
diodes. eco_10 is its routed repair, rejected by its verdict, on its own
extraction. signoff_6 is route_13's sign-off, its hold the worst over every
corner and mode, its DRC figure the deck's on the GDS and its area the final
cell area; release_3 is the release run on the same build with the pending
list of 0700f4f, and release_3b the same with the pending list written after
signoff_6 (runs/signoff_6.rst).

route_14a was the first start of that build, at ca31797, stopped by hand in
its synthesis two minutes in, so that the routed repair's change (9554bb5)
went into the same build; it left no figure. signoff_r14 is route_14's own
sign-off (with 9554bb5's routed repair, which took the route with its 9
antenna nets as it was), stopped before its verdict once route_15 had a
better route; it left no report. signoff_7a is route_15's first sign-off,
stopped by the machine's memory limit beside release_4a after its sdc check,
with no report; signoff_7 is its rerun alone.

route_14 (9554bb5) is a clean build whose detailed route places its diodes
after route parts 3 and 4 and routes them in new sessions; its figures are
the detailed route stage's, as for route_13, with 9 nets over the antenna
ratio at its end. eco_11 is the routed repair of 8d8e03d on route_14's
detailed route (the mending candidate ``7_eco_fix``, taken: 0 nets over the
ratio, 0 router violations); with it, the finish stage, views and checks
form the build route_15. signoff_7 is route_15's sign-off, in its clone at
375538e (empty pending list); release_4a is the release run beside the
build's first sign-off, which failed only on the record, and release_4b the
release run after signoff_7 (runs/route_14.rst, runs/signoff_7.rst).

route_16 is ``make signoff FLOW_THREADS=12`` in a clean clone of 799ba7a
with an empty build folder, run once as one command, alone on the machine;
its row gives the detailed route stage's own reading (which reads the SDC
before the extracted parasitics, runs/route_16.rst), eco_12 its routed
repair's reading of the taken candidate ``7_eco_fix`` (5 nets over the
ratio mended in two new sessions), signoff_8 the sign-off inside that
command, and release_5 the release run on the same build after it
(runs/route_16.rst, runs/signoff_8.rst).

place_12 was ``make place FLOW_THREADS=4`` on the RTL with all repairs but the
register ranking, an early look at timing, stopped in placement when that repair
landed. route_17a was the same ``make signoff`` as route_17 at 14 threads,
stopped in synthesis after a few seconds to leave cores for the bench work
(one of its synthesis processes outlived the stop and was killed before
route_17 started in an emptied folder). gatesim_1 ran sign-off's gate-level
simulations alone on route_17's synthesized netlist at 78ea2c2: all twelve
bench entries passed from four starts each (break_wait 20 s), and the final
netlist's half failed as expected for want of a routed database.

route_17 is ``make signoff FLOW_THREADS=12`` in a clean clone of 42148f8,
the repaired RTL at the frozen outline, with an empty build folder; its
checkout was moved forward to 78ea2c2 (bench and documents only) during the
detailed route, before the sign-off stage. eco_13 is its routed repair's
reading of the taken candidate ``7_eco_fix`` (5 nets over the ratio mended
in one new session), signoff_9 the sign-off inside that command (failed on
the ``core_clk`` port-register skew at ss alone), and signoff_9b the same
sign-off with that item on the pending list of 356c0f0 (runs/route_17.rst,
runs/signoff_9.rst).

trace_17 and trace_18 are OpenSTA sessions on route_17's and route_18's
final databases with the ss view's SPEF, which read the clock arrival at
every register and traced each far register group's clock path up its tree
(runs/route_18.rst). feed_probe0 is three attempts at the first probe that
stopped on errors in the rule's own code (a chain of one repeater, and a
clock lookup before timing was updated) before it reported anything.
annot_1 loaded the routed repair's saved database with the routed
parasitics and found the seven new clock drivers unannotated, which is why
the rule's judgement reads the new feeds early. eco_14r ran the routed
repair of bf43cc8, whose eco.tcl only gathers two copies of the code that
leaves the trees untouched into one procedure, on a copy of route_18's build
(``openroad flow/eco.tcl``, 12 threads): the same clock feed report, verdict
and summaries as eco_14, and slow-corner SPEF equal to eco_14's but for its
date line.

feed_probe1 to feed_probe3 ran forms of the routed repair's clock feed on
route_17's routed database with its extracted parasitics and placement
estimates for the new nets, without writing (setup at ss and hold at ff of
the edited database on those parasitics). route_18 is route_17's build up
to the detailed route with the routed repair and later stages of commit
22e4ebb: eco_14a, at 9436fc2, stopped before its first edit (the clock
feed's procedures were not sourced); eco_14 is the routed repair's reading
of its taken candidate ``7_eco_fix`` (three new feeds of eight far register
groups, two new route sessions); signoff_10 is the sign-off inside that
``make signoff``, which passed; release_6 is the release run on the same
build (runs/route_18.rst, runs/signoff_10.rst).

route_19 is ``make signoff`` at the default eight threads in a clean clone
of 8078718 with an empty build folder on this host, the command that was
reported to fail sign-off on that commit; its clone was moved forward to
7cfdd45, which changes only the routed repair, during the first detailed
route part. Its rows give the tree stage's and the global route's own
summaries (placement estimates and global-route parasitics after repair).
feed_test1 and feed_test2 ran 7cfdd45's clock feed, port figures, trim and
hold step in an uncommitted harness on route_19's clock tree database with
placement estimates standing in for the routed parasitics, at four threads.
feed_test3 ran 7cfdd45's whole routed repair at six threads on route_19's
first detailed route part as a stand-in for the route (its row: the stand-in's
extracted figures); its first route session stopped on DRT-0206 before an
extraction. route_19's detailed route row is that stage's own summary
(which reads the SDC before its extraction). port_1 is an uncommitted
OpenSTA probe of that route with 7cfdd45's port figures (16 port registers
outside their window, worst ``core_clk`` port register +0.643 ns at ss).
eco_orig is 8078718's routed repair run at six threads on a copy of that
route, to read its clock feed (the cause of the reported skew); eco_15 is
the routed repair of 7cfdd45 inside route_19's make, which had not reached
its own extraction when this table was written; its DRC column is its first
route session's count (runs/route_19.rst). pending_1 and pending_2 are
``signoff run --early`` on the placed database of a CI clone, with a test
row on the pending list and with 538e03c's list: both ended SIGNOFF PARTIAL
with 4 passed, as without a list. feed_test4 reran feed_test1's harness at
6f94fd8, whose port-register list is shared with the tree stage, to its
first reading: the same port figures (26 outside, least room -0.193 ns).

route_20 is ``make signoff`` at the default eight threads in a clean clone
of eed9510 on route_19's host; its synthesis, floorplan and scan databases
equal route_19's byte for byte, and its placement and tree databases do
not (a few repair buffers in other orientations). The host was shut down
during its detailed route. eco_e1 ran 05f2e15's routed repair at eight
threads on a copy of route_19's detailed route; its DRC column is the last
count read in its second route session when the host was shut down
(runs/route_20.rst).

route_21 is ``make signoff`` at the default eight threads in a clean clone
of 05f2e15 with an empty build folder; its detailed route and routed repair
rows are the routed repair's own readings on their extractions (the route
before the repair, the accepted mending candidate), and signoff_11 is its
own sign-off, which ended SIGNOFF FAIL on one port register 24 ps outside
``core_clk``'s window and on the antenna row of its pending list, under
which nothing failed. port_2 is an uncommitted OpenSTA probe of that
candidate and of the route with the port figures per register. lift_test
is an uncommitted harness that ran 34a771b's port-register move on the
candidate. route_21b is ``make signoff`` in a clone of 9144153 on a copy of
route_21's build folder, which reran the routed repair and what follows it
(its first run, at 34a771b, stopped in its first extracting session, see
runs/route_21.rst); it was cut off in its first route session when the
host was shut down, and made no candidate. trim_test is an uncommitted
harness that ran eco_route.tcl's trim block on the stopped first run's saved
session database.

route_22 is ``make signoff`` at the default eight threads in a clean clone
of 9144153 with an empty build folder, and signoff_12 its own sign-off;
its detailed route and routed repair rows are the routed repair's own
readings on their extractions. route_22b is the same command in a second
clean clone, started beside route_22 and stopped in its detailed route; its
row is its global route after repair (runs/route_22.rst).

Records
-------

- synth_cells.rst: the first synthesis, its cell count by unit and the choice
  of N_CTX
- place_1.rst: the first placement and the RTL changes it led to
- groute_1.rst: the first global route and its overflow
- cts_1.rst: the first clock tree and its repair
- groute_3.rst: macros on the router's grid, and the routability mode
- groute_4.rst: the logic packed at a density of 0.5
- groute_5.rst: band height, density and router derates, and the nets that
  crowd the worst routing cells
- groute_6.rst: a copy of the ID table beside each lookup unit
- groute_8.rst: one read port on the address table, with groute_7
- cts_2.rst: the clock tree on the current netlist, its slew fixes (cts_3),
  the tree on the committed placement (cts_4) and the global route after it
  (route_1)
- groute_10.rst: the SRAMs in two columns instead of two rows
- route_2.rst: the clock tree and route of the column floorplan (cts_5,
  route_2a to route_2e)
- route_3.rst: the detailed route from the saved global route
- route_4.rst: the detailed route of the spread placement and the routed
  repair after it
- groute_12.rst: cell padding and a lower density against the crowded south
  half of the middle
- groute_13.rst: four placements against the crowded south half of the middle;
  soft blockages over the SRAM columns and a density of 0.30 adopted
- signoff_0.rst: the finish stage and sign-off checks tried on the global
  route without wires
- signoff_1.rst: the first whole sign-off run of the routed block
- groute_9.rst: router derate, density and channel shares on that netlist
- correlation_1.rst: the global-route estimate against route_4's extraction,
  and the slow corner's capacitance correction
- groute_14.rst: the closure changes judged at global route (groute_14a to
  groute_14c)
- eco_2.rst: the new routed repair tried on route_4's database
- route_5.rst: the closure run's build from a clean checkout, to the route
- signoff_2.rst: the closure run's routed repair (eco_3), sign-off and the
  release run that the machine's shutdown cut off
- route_6.rst: the closure flow with tie cells from synthesis, to the route
- route_7.rst: the build of signoff_3, its two routed repairs (eco_4, eco_5)
  and the port-skew probes (probe_7)
- signoff_3.rst: sign-off of route_7's detailed route and release run 1.0
- route_8.rst: the clock tree edits before routing, the routed repair on them
  (eco_8) and three repair probes on route_7's database (eco_6, eco_6b, eco_7)
- signoff_4.rst: sign-off of route_8's detailed route (signoff_4, signoff_5)
  and release run 1.1 (release_2)
- cts_7.rst: repeatability through the tree stage (rep_1), where the late port
  registers were, and the tree stage tested on two placements (cts_7a to
  cts_7f, groute_15)
- antenna_2.rst: where route_8's antenna nets were, and diodes after the
  detailed route (ant1, ant2)
- route_13.rst: the builds of this round on the next host (route_9 to
  route_13), their repeatability, the tree stage on a third placement
  (cts_8a to cts_8c), the global route's last repairs (groute_16), the
  detailed route with diodes after it, and the routed repair (eco_10)
- signoff_6.rst: sign-off of route_13 and release run 1.2 (release_3), with
  the before-and-after table against the clean build of 3e97d10 and
  signoff_4
- route_14.rst: the detailed route with diodes routed in new sessions
  (route_14), and the routed repair that mends antenna nets the same way
  (eco_11, route_15)
- signoff_7.rst: sign-off of route_15 and release run 1.3 (release_4a,
  release_4b), with the before-and-after table by class
- route_16.rst: one clean build of 799ba7a (route_16), its repeatability
  against route_14, its detailed route and routed repair (eco_12)
- signoff_8.rst: sign-off of route_16 (signoff_8) and release run 1.4
  (release_5), with the before-and-after table by class
- route_17.rst: the build of the repaired RTL at the frozen outline
  (route_17), its repairs, detailed route and routed repair (eco_13)
- signoff_9.rst: sign-off of route_17 (signoff_9, signoff_9b), the
  port-register skew miss and the before-and-after table
- route_18.rst: the clock feed of the routed repair, its probes on route_17's
  routed database (feed_probe1 to feed_probe3) and its run on that build
  (eco_14a, eco_14), with the groups' arrivals before and after
- signoff_10.rst: sign-off of route_18 (signoff_10) and release run 1.5
  (release_6), with the before-and-after table
- route_19.rst: a clean build of 8078718 at the default thread count, and
  the routed repair of 7cfdd45 tried on its databases (feed_test1,
  feed_test2)
- route_20.rst: a second clean build at eight threads (route_20), against
  route_19, and the mending sessions of 05f2e15 on route_19's route (eco_e1)
- route_21.rst: a clean build of 05f2e15 (route_21) and its sign-off
  (signoff_11), the one port register outside ``core_clk``'s window, and
  the routed repair with the port-register move on its route (route_21b,
  lift_test, trim_test)
- route_22.rst: a clean build of 9144153 (route_22) and its sign-off
  (signoff_12), and a second clean build of the same commit beside it,
  stopped in its detailed route (route_22b)
