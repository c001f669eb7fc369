r29: why the 1.0 levels carry their hold buffers
================================================

Release 1.0 carries 6,492 hold buffers in each partition copy and 2,208 in the top, 28,176 on
the chip. They come from the flow's hold repair at 20 ps margin: 6,392 after the clock tree and 94
at global route in the partition (2,170 and 38 in the top), as the repair logs report, plus the six
``eco_hold_wdata_*`` buffers of the partition's routed-database ECO. The resizer names its buffers
``holdN``. Every figure below is from the reference 1.0 databases in
a copy of r28's build folder (release 1.0 rebuilt, equal to r25 by its stage sums) and that
build's sign-off outputs, read at FF by
``make hold-classes`` (commands at the end).

Each hold buffer is traced forward through buffers and logic to the endpoints it reaches, and
counts in the class of the one with the least routed hold slack. For that endpoint the script
takes its worst hold path on the routed, extracted database and splits the check into its terms:
the data path without the hold buffers (their cell delays taken out), the clock term (capture clock
late less the common path, minus launch early), the 8 ps uncertainty and the library hold time.
The cause is the clock where the clock term covers at least half of the delay that the endpoint
needs to reach 20 ps without its buffers, otherwise the margin (at the SRAMs, the SRAM clock or the
SRAM's 50 ps hold time). The leaf is the cell that drives a register's clock pin.

Findings
--------

Scan inputs hold most of the buffers: 4,081 of 6,492 in the partition and 1,640 of 2,208 in the
top. Their clock term is small (5.6 ps mean in the partition, skew at nominal 0.2 ps), and a scan
link on one leaf still falls short of the margin. Its data path is the SDFHx1's clock to QN (28 to
34 ps at FF) and a short wire, against 8 ps uncertainty and a 5 ps SI hold time. Without its
buffers such a link has 18.1 ps of slack at the median in the partition (16.3 ps in the top) and
never less than 10.9 ps, so every one would meet a margin of 10 ps unbuffered, and about half of
them carry hold buffers at 20 ps (1,037 of 1,836 in the partition, 523 of 721 in the top).

The SRAM inputs take 1,103 buffers in the partition for 281 endpoints, four per endpoint, and most
of them are there for the SRAM's 50 ps hold time rather than its clock. The partition's input ports
take 924 buffers for 231 endpoints, because the port budget launches at the mean clock arrival and
the capturing registers lie about 29 ps later in the check.

The flow's routed reading equals sign-off's at every traced endpoint to within 0.05 ps, and their
worst hold slacks agree (3.97 ps and 1.38 ps), so the gap between the repair's 20 ps and the
routed slack is the estimate alone. From the global route estimate to extraction, scan and
register endpoints lose 1 ps on average (17 ps at worst), while the SRAM and port inputs of the
partition lose 9 to 12 ps, and they hold the routed worst paths. The hold buffers use 1.56 mW of
the chip's sign-off power, 373 uW in each partition copy (1.8% of its 21.16 mW) and 65 uW in the top.

Hold buffers by class and cause
-------------------------------

Routed, extracted, FF. Endpoints are those that carry at least one buffer, and causes are given as
endpoints / buffers. Power is from sign-off's power by instance, area from the cells' masters.

========  ===========  =======  =========  =========  ===========  ==============  ===========  ========  ========
level     class        buffers  endpoints  same leaf  clock        SRAM hold time  margin       area um2  power uW
========  ===========  =======  =========  =========  ===========  ==============  ===========  ========  ========
chn_part  scan         4081     3470       917        1895 / 2499  -               1567 / 1574  297.5     248.9
chn_part  macro input  1103     281        0          129 / 390    152 / 713       -            80.4      65.9
chn_part  input port   924      231        0          165 / 777    -               66 / 147     67.4      27.2
chn_part  register     384      345        5          328 / 356    -               3 / 3        28.0      31.1
chn_part  all          6492     4327       922        -            -               -            473.3     373.1
degu_chn  scan         1640     1241       459        562 / 953    -               670 / 677    119.6     54.1
degu_chn  macro input  413      123        0          7 / 10       104 / 391       -            30.1      9.3
degu_chn  input port   96       59         0          58 / 93      -               1 / 3        7.0       1.2
degu_chn  register     59       33         1          27 / 49      -               0 / 0        4.3       0.2
degu_chn  all          2208     1456       460        -            -               -            161.0     64.9
========  ===========  =======  =========  =========  ===========  ==============  ===========  ========  ========

No buffer belongs to an output port or another pin (enable, reset) at either level. Some
endpoints no longer need their buffers when routed: 22 endpoints with 33 buffers in the
partition, 27 with 32 in the top.

Terms of the check, means over the endpoints (ps):

========  ===========  ====  ==========  ===========  =========  ===============  ============  ============
level     class        data  clock term  uncertainty  hold time  without buffers  buffer delay  routed slack
========  ===========  ====  ==========  ===========  =========  ===============  ============  ============
chn_part  scan         29.8  5.6         8.0          5.3        10.9             17.1          28.0
chn_part  macro input  52.2  24.7        8.0          50.0       -30.5            53.2          22.8
chn_part  input port   14.3  29.3        8.0          5.4        -28.3            50.8          22.5
chn_part  register     36.0  9.7         8.0          5.1        13.2             16.3          29.5
degu_chn  scan         30.8  7.6         8.0          5.4        9.8              19.3          29.1
degu_chn  macro input  44.8  9.6         8.0          50.0       -22.8            48.5          25.6
degu_chn  input port   30.0  14.0        8.0          4.9        3.2              22.7          25.9
degu_chn  register     94.0  71.4        8.0          5.5        9.0              16.8          25.8
========  ===========  ====  ==========  ===========  =========  ===============  ============  ============

Estimate to extraction
----------------------

Routed slack minus the estimate at the same endpoint, with the estimate of grt.odb (global route,
the last repair's view) and of cts.odb (placement, the first repair's view), in ps. The last
columns are the least routed slack and the endpoints below 20 ps.

========  ===========  ========  =======  ===========  ==============  ==========  ====
level     class        grt mean  grt min  grt 10..90%  cts mean (min)  routed min  < 20
========  ===========  ========  =======  ===========  ==============  ==========  ====
chn_part  scan         -0.9      -16.7    -2.3..0.4    0.0 (-13.9)     7.9         80
chn_part  macro input  -8.6      -18.1    -15.7..3.6   -2.1 (-16.9)    4.0         120
chn_part  input port   -11.5     -24.0    -16.8..-3.8  -8.6 (-14.7)    10.6        102
chn_part  register     -1.0      -6.6     -2.9..0.6    0.1 (-7.5)      19.6        4
degu_chn  scan         -0.6      -16.8    -2.4..1.1    0.4 (-24.4)     5.0         21
degu_chn  macro input  -1.1      -13.5    -9.0..7.0    2.4 (-9.6)      12.3        39
degu_chn  input port   -1.9      -11.0    -3.0..-0.7   -0.9 (-14.2)    2.1         5
degu_chn  register     -2.7      -8.3     -5.3..0.6    -1.9 (-11.3)    14.2        3
========  ===========  ========  =======  ===========  ==============  ==========  ====

The sign-off comparison takes, for every endpoint above, the least of sign-off's func and shift
hold slack at FF from its per-endpoint timing table, against the flow's routed reading (final.odb,
final.spef, the flow's constraints with the test inputs free). The difference is 0.0 ps at mean,
minimum and maximum in every class at both levels. The worst hold slack of each reading:

========  ===================  ================  =====================  ======================
level     cts.odb (placement)  grt.odb (global)  final.odb (extracted)  sign-off func/shift FF
========  ===================  ================  =====================  ======================
chn_part  17.21                20.01             3.97                   3.97 / 3.97
degu_chn  11.53                13.06             1.38                   1.38 / 1.38
========  ===================  ================  =====================  ======================

Scan links and the pre-route margin
-----------------------------------

Every SI pin fed by a register (not a port), routed, extracted, FF, in ps. The slack without hold
buffers takes their cell delay off the path.

========  ==========  ====================  ====  ====  =====  =====  ======  ====
level     links       figure                n     mean  min    10%    median  90%
========  ==========  ====================  ====  ====  =====  =====  ======  ====
chn_part  same leaf   routed slack          1836  29.8  18.1   21.4   29.1    37.2
chn_part  same leaf   without hold buffers  1836  21.0  10.9   14.1   18.1    33.3
chn_part  other leaf  without hold buffers  3260  12.5  -49.3  3.4    11.4    25.4
degu_chn  same leaf   routed slack          721   29.7  18.2   21.7   30.1    35.3
degu_chn  same leaf   without hold buffers  721   18.0  11.2   14.0   16.3    23.1
degu_chn  other leaf  without hold buffers  897   8.4   -56.9  -11.1  11.7    18.3
========  ==========  ====================  ====  ====  =====  =====  ======  ====

On one leaf the two clock pins differ by at most 1.5 ps. SDFHx1_ASAP7_75t_L at FF, from
``asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib`` (SI hold time the worst of its two conditions):

============  =======================  =======  =======
figure        at                       rise ps  fall ps
============  =======================  =======  =======
SI hold time  data 10 ps, clock 10 ps  -2.8     4.8
SI hold time  data 20 ps, clock 20 ps  -2.2     6.7
CLK to QN     clock 10 ps, 0.72 fF     29.9     27.9
CLK to QN     clock 10 ps, 1.44 fF     32.6     30.8
CLK to QN     clock 20 ps, 1.44 fF     34.3     32.6
============  =======================  =======  =======

Commands
--------

::

    make hold-classes HOLD_DB_DIR=/var/cache/degu/ref_1v0      # 2 min 11 s, 4 threads
    make hold-classes-bad HOLD_DB_DIR=/var/cache/degu/ref_1v0  # both bad inputs failed as they must

``HOLD_SIGNOFF_DIR`` defaults to ``HOLD_DB_DIR/signoff``. The readings are in
``build/hold/LEVEL/{cts,grt,final}_*.tsv``, the tables in ``build/hold/summary.rst`` and one line
per endpoint in ``build/hold/LEVEL/classes.tsv``. A new build is measured the same way with
``HOLD_DB_DIR`` at its build folder. The sessions took 27 to 30 s each for the partition and 16 to
18 s for the top.

Not measured
------------

- The slack without hold buffers only takes their cell delay off the path. The wire they split
  and the load they put on the driver stay, so it is an estimate.
- The cause threshold (clock term at least half of the needed delay) is a convention of this
  record. The per-endpoint terms in ``classes.tsv`` and ``final_endpoints.tsv`` allow another.
- The readings load the fast corner alone, whereas the flow repaired with both corners loaded.
  The partition's global route reading agrees with its repair log (20.01 ps against 20.009 ps), but
  the top's does not (13.06 ps against 20.068 ps, at ``scan_in[16]`` into
  ``u_align_ctrl.align_release[5]``). The estimate readings count their port budgets from a tree
  without wires, as the post-tree hook does, so the shift of the port classes includes the change
  of the mean arrival. This was not followed further.
- The chip's sum counts the partition's sign-off power four times. Sign-off runs the partition
  alone with its own stimulus, and the top's power table gives the copies no power of their own.
- Slow and typical corners, and the shift and func modes apart, were not read. The flow's
  constraints time both modes at once.
