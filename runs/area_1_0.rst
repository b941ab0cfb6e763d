.. Written by flow/area_report.py from the build in build.
.. Files read, with their dates and the start of their SHA-256:
..   corr_slice/1_synth.v 2026-12-22 16:55 UTC sha256 2f57382175ab
..   corr_slice/4_place.def 2026-12-22 16:55 UTC sha256 5090cce3491f
..   corr_slice/final.def 2026-12-22 16:57 UTC sha256 e519fbc062d2
..   corr_top/1_synth.v 2026-12-22 16:58 UTC sha256 6c1a5f02512c
..   corr_top/4_place.def 2026-12-22 16:58 UTC sha256 97dc97709f6b
..   corr_top/final.def 2026-12-22 16:59 UTC sha256 02f50331875b

Area of release 1.0
===================

Release 1.0 places four slices of 1,525.92 by 1,186.92 um about a spine
597.24 um high, in an outline of 3,181.92 by 3,012.66 um (9.59 mm2). This
record gives where that area goes, by unit of the RTL, by region of each
floorplan and by the wires that cross the spine. It is written by a script
from the build named in its first lines.

1 Outline
---------

The table below divides the subsystem outline into its parts. The left
corridor, the channel between the slice columns and the margins are counted
over the height outside the spine.

=============================  ========  ======
part                           area mm2  share
=============================  ========  ======
four slices                       7.245   75.6%
spine                             1.900   19.8%
left corridor                     0.194    2.0%
channel between slice columns     0.072    0.7%
margins                           0.176    1.8%
outline                           9.586  100.0%
=============================  ========  ======

2 Slice cells by unit
---------------------

Synthesis flattens the slice, and only registers, clock gates and memories
keep the names of their RTL instances. Every other cell is given to the
units whose registers, memories or ports its output reaches through unnamed
cells. A cell that reaches several units goes to the one that also feeds it,
and is otherwise shared equally between them. Cells that reach only clock,
scan or reset pins form the clock, scan and reset trees. The same rule is
applied to the placed and final databases, whose repair, hold and tree cells
carry no RTL names. "lane select" is the stream selection of each lane in
corr_slice, and "corr_slice own" its port registers and run timing.

The table below gives the slice by unit: the synthesized cells and their
area, the flip-flops among them, and the area of each unit as placed (scan
flip-flops and repair) and in the final database (clock tree, hold cells and
ECO). Fill cells are left out.

==============  ======  ========  ==========  =============  ====================  ==========  =========
unit            cells   area um2  flip-flops  flip-flop um2  placed flip-flop um2  placed um2  final um2
==============  ======  ========  ==========  =============  ====================  ==========  =========
u_lanes[0]       8,122   107,018         716         35,132                45,536     118,682    120,491
u_lanes[1]       8,126   106,971         716         35,125                45,507     118,319    120,286
u_lanes[2]       8,116   106,636         716         35,127                45,523     119,691    122,409
u_lanes[3]       8,109   106,883         716         35,118                45,482     118,165    119,641
lane select      1,208    21,480         256         12,541                16,257      25,053     25,012
u_memory         6,268   139,911       2,073        101,559               131,698     176,338    185,670
u_results        3,624   112,157       1,937         95,185               123,013     140,868    143,445
corr_slice own     399    18,904         383         18,768                24,342      24,527     29,869
u_reset_sync         2       100           2             98                   127         194        194
clock tree           0         0           0              0                     0           0     22,976
scan tree            4        29           0              0                     0      11,861     13,459
reset tree           1        18           0              0                     0       9,068     10,066
antenna diodes       0         0           0              0                     0           0        163
standard cells  43,979   720,108       7,515        368,653               477,485     862,765    913,681
SRAMs (5)                398,911                                                      398,911    398,911
==============  ======  ========  ==========  =============  ====================  ==========  =========

3 Slice flip-flops by function
------------------------------

The table below splits the slice's flip-flops by the function that the RTL
gives them. The placed area is that of the scan flip-flops that replace them
after the floorplan.

================================  ==============  ==========  ===============  ==========  ======
function                          units           flip-flops  synthesized um2  placed um2  growth
================================  ==============  ==========  ===============  ==========  ======
result entries                    u_results            1,120           54,867      71,126   29.6%
dump buffers                      u_results              640           31,353      40,644   29.6%
result output register            u_results              160            8,129      10,162   25.0%
result FIFO control               u_results               17              836       1,080   29.1%
lane channel state                u_lanes[0..3]          512           25,226      32,572   29.1%
lane carrier replica stages       u_lanes[0..3]          600           29,399      38,102   29.6%
lane pipeline                     u_lanes[0..3]        1,176           57,634      74,790   29.8%
lane accumulators                 u_lanes[0..3]          576           28,243      36,584   29.5%
channel-state buffers             u_memory             1,116           54,672      70,870   29.6%
SRAM read registers               u_memory               272           13,325      17,273   29.6%
SRAM address and write registers  u_memory               326           15,970      20,753   29.9%
request copies for forwarding     u_memory               296           14,501      18,797   29.6%
memory control                    u_memory                63            3,092       4,004   29.5%
block bus port registers          corr_slice own         265           12,982      16,829   29.6%
lane select registers             lane select            256           12,541      16,257   29.6%
state-write port registers        corr_slice own          77            3,772       4,910   30.2%
run timing and other              corr_slice own          41            2,014       2,604   29.3%
reset synchronizer                u_reset_sync             2               98         127   29.6%
all                                                    7,515          368,653     477,485   29.5%
================================  ==============  ==========  ===============  ==========  ======

4 Subsystem cells by unit
-------------------------

The table below gives the subsystem's own logic by unit, attributed as in
section 2. The four slices are left out. "u_broadcast read" holds the ring
address stage and the ring read register, and each "u_broadcast spine" row
one slice's copy of the block bus.

========================  =====  ========  ==========  =============  ====================  ==========  =========
unit                      cells  area um2  flip-flops  flip-flop um2  placed flip-flop um2  placed um2  final um2
========================  =====  ========  ==========  =============  ====================  ==========  =========
u_sample_fifo               422    11,442         184          9,014                11,685      14,247     14,516
u_transpose                 276    12,954         261         12,786                16,578      16,891     17,025
u_ring                    1,343    34,846         578         28,316                36,709      50,161     58,052
u_replay                    512     8,988         112          5,487                 7,114      10,679     10,633
u_broadcast read            290    13,554         274         13,423                17,444      19,439     19,410
u_broadcast spine 0         265    12,982         265         12,982                16,829      18,600     18,256
u_broadcast spine 1         265    12,982         265         12,982                16,829      18,573     18,232
u_broadcast spine 2         265    12,982         265         12,982                16,830      18,665     18,331
u_broadcast spine 3         265    12,982         265         12,982                16,832      18,533     18,207
u_result_port0              162     7,936         162          7,936                10,288      10,288     10,318
u_result_port1              162     7,936         162          7,936                10,302      10,302     10,318
u_result_port2              162     7,936         162          7,936                10,289      10,289     10,348
u_result_port3              162     7,936         162          7,936                10,300      10,300     10,342
u_result                  1,636    33,946         476         23,319                30,277      48,757     47,688
u_state_write               304     6,356          94          4,605                 6,007      10,250      9,881
u_registers                 534     9,616         124          6,075                 7,882      11,881     11,688
u_apb_bridge                556    11,501         170          8,328                10,830      14,413     15,242
resets and synchronizers     10       492          10            490                   635         691        655
g_lockup                     12       348          12            348                   348         521        581
clock tree                    0         0           0              0                     0           0     15,078
scan tree                     0         0           0              0                   348       7,223      7,871
reset tree                    5        82           0              0                     0       7,190      6,947
antenna diodes                0         0           0              0                     0           0     11,333
standard cells            7,609   227,796       4,003        195,863               254,357     327,893    360,953
ring SRAMs (4)                    372,722                                                      372,722    372,722
========================  =====  ========  ==========  =============  ====================  ==========  =========

5 Subsystem flip-flops by function
----------------------------------

The table below splits the subsystem's own flip-flops and latches by
function.

=====================================  ========================  ==========  ===============  ==========  ======
function                               units                     flip-flops  synthesized um2  placed um2  growth
=====================================  ========================  ==========  ===============  ==========  ======
ring read register                     u_broadcast read                 265           12,982      16,872   30.0%
ring address stage                     u_broadcast read                   9              441         572   29.6%
spine registers                        u_broadcast spine 0..3         1,060           51,928      67,320   29.6%
result port registers                  u_result_port0..3                648           31,745      41,180   29.7%
result take register                   u_result                         163            7,985      10,357   29.7%
result packet register                 u_result                         195            9,553      12,385   29.6%
AXI output register                    u_result                          66            3,233       4,229   30.8%
result control and drop counters       u_result                          52            2,547       3,306   29.8%
ring block buffer                      u_ring                           532           26,062      33,788   29.6%
ring control                           u_ring                            46            2,253       2,921   29.6%
transpose planes                       u_transpose                      261           12,786      16,578   29.7%
sample FIFO                            u_sample_fifo                    184            9,014      11,685   29.6%
state-write port                       u_state_write                     94            4,605       6,007   30.5%
state-write staging registers          u_registers                       80            3,919       5,084   29.7%
control and status registers           u_registers                       44            2,156       2,798   29.8%
APB bridge                             u_apb_bridge                     170            8,328      10,830   30.0%
replay                                 u_replay                         112            5,487       7,114   29.7%
scan lockup latches                    g_lockup                          12              348         348    0.0%
scan lockup latches added by the flow  scan tree                         12                0         348      --
reset synchronizers and other          resets and synchronizers          10              490         635   29.6%
all                                                                   4,003          195,863     254,357   29.9%
=====================================  ========================  ==========  ===============  ==========  ======

6 Spine
-------

The spine lies between y 1,205.82 and 1,803.06 um. The ring band holds the
four ring SRAMs with their halos, and the lower and upper bands lie between
it and the slices' pin edges. Across, the spine is divided at the halo edges
of the two SRAM pairs into a west end, the west pair, the corridor between
the pairs, the east pair and an east end. The table below gives the bands
with the horizontal tracks that a vertical cut through each crosses on the
signal layers, raw and less the layer adjustments of the global route, and
the most wires that any cut of section 6.4 finds in that band. The router's
own capacity, which also takes off pins and obstructions, is not read here.

==========  =========  ========  =========  ====  ======  ======  ==========  =======  =========
band        from y um  to y um   height um  rows  tracks  usable  most wires  at x um  of usable
==========  =========  ========  =========  ====  ======  ======  ==========  =======  =========
lower band   1,205.82  1,395.82     190.00  50.3     906     747         630    1,614      84.3%
ring         1,395.82  1,651.38     255.56  67.6      --      --          68    1,600         --
upper band   1,651.38  1,803.06     151.68  40.1     724     597         475    2,400      79.5%
==========  =========  ========  =========  ====  ======  ======  ==========  =======  =========

The SRAMs block the tracks of Metal3 over the ring band, so its tracks are
left out.

6.1 Utilization of the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the standard-cell area placed in each part of the
spine in the final database, against the area less the ring SRAMs and their
halos.

==========  =========  =========  =========  =========  ===========  ======
band        part       area um2   free um2   cells um2  utilization  cells
==========  =========  =========  =========  =========  ===========  ======
lower band  west end     134,672    134,672     38,482        28.6%   1,782
lower band  west pair    150,571    150,571     78,317        52.0%   3,606
lower band  corridor      21,341     21,341     10,315        48.3%     432
lower band  east pair    150,571    150,571     49,941        33.2%   2,230
lower band  east end     147,410    147,410     19,848        13.5%     769
lower band  all          604,565    604,565    196,902        32.6%   8,819
ring        west end     181,141    181,141      6,510         3.6%     231
ring        west pair    202,526      1,585          0         0.0%       0
ring        corridor      28,704     28,704        430         1.5%      30
ring        east pair    202,526      1,585          0         0.0%       0
ring        east end     198,274    198,274        265         0.1%      14
ring        all          813,171    411,289      7,205         1.8%     275
upper band  west end     107,511    107,511      7,339         6.8%     312
upper band  west pair    120,203    120,203     55,780        46.4%   2,292
upper band  corridor      17,037     17,037      4,523        26.6%     247
upper band  east pair    120,203    120,203     38,585        32.1%   1,839
upper band  east end     117,679    117,679     19,920        16.9%     787
upper band  all          482,634    482,634    126,148        26.1%   5,477
spine       all        1,900,370  1,498,487    330,255        22.0%  14,571
==========  =========  =========  =========  =========  ===========  ======

The table below gives the cells placed outside the spine in the final
database, with the three largest units of each part.

======================  =====  =========  ======================================================
part                    cells  cells um2  largest units, um2
======================  =====  =========  ======================================================
left corridor           1,479     28,773  u_apb_bridge 15,223, u_registers 5,989, u_result 4,202
channel between slices     55      1,925  u_result 1,776, clock tree 83, scan tree 34
margins                     0          0
======================  =====  =========  ======================================================

6.2 Units in the spine
~~~~~~~~~~~~~~~~~~~~~~

The table below gives the cell area of each unit in each part of the spine,
all bands together, in the final database.

========================  ========  =========  ========  =========  ========  ======
unit                      west end  west pair  corridor  east pair  east end  spine
========================  ========  =========  ========  =========  ========  ======
u_sample_fifo               14,501          0        15          0         0  14,516
u_transpose                  1,375      7,872       475      7,303         0  17,025
u_ring                         361     31,202     1,417     24,897        29  57,907
u_replay                         0     10,633         0          0         0  10,633
u_broadcast read                 0     10,348         0      9,063         0  19,410
u_broadcast spine 0          5,871     11,844        45        495         0  18,256
u_broadcast spine 1              3        471        34     11,838     5,886  18,232
u_broadcast spine 2          5,868     11,922        45        495         0  18,331
u_broadcast spine 3              3        471        34     11,941     5,759  18,207
u_result_port0                   0      8,731     1,588          0         0  10,318
u_result_port1                   0          0         0          0    10,318  10,318
u_result_port2                   0      8,760     1,588          0         0  10,348
u_result_port3                   0          0         0          0    10,342  10,342
u_result                     3,237     16,558     8,214     12,307     1,393  41,709
u_state_write                8,339        726       129        608         0   9,801
u_registers                  5,699          0         0          0         0   5,699
u_apb_bridge                     5          0        15          0         0      20
resets and synchronizers       386          0        15          0         0     401
g_lockup                         0        201        94        232        53     581
clock tree                   2,435      5,518       713      3,362     1,638  13,666
scan tree                    1,441      3,008       258      1,833       577   7,116
reset tree                     947      2,348       263      1,778       749   6,085
antenna diodes               1,862      3,484       327      2,373     3,288  11,333
========================  ========  =========  ========  =========  ========  ======

The table below splits the spine at the centre of the die (x 1,590.96 um)
and gives the units that fill each half.

========================  =============  =============
unit                      west half um2  east half um2
========================  =============  =============
u_sample_fifo                    14,508              8
u_transpose                       9,595          7,430
u_ring                           32,476         25,431
u_replay                         10,633              0
u_broadcast read                 10,348          9,063
u_broadcast spine 0              17,753            503
u_broadcast spine 1                 503         17,729
u_broadcast spine 2              17,828            503
u_broadcast spine 3                 503         17,704
u_result_port0                   10,318              0
u_result_port1                        0         10,318
u_result_port2                   10,348              0
u_result_port3                        0         10,342
u_result                         26,135         15,575
u_state_write                     9,117            684
u_registers                       5,699              0
u_apb_bridge                         12              8
resets and synchronizers            393              8
g_lockup                            272            308
clock tree                        8,511          5,155
scan tree                         4,656          2,460
reset tree                        3,505          2,580
antenna diodes                    5,655          5,677
all                             198,769        131,486
utilization                       26.5%          17.5%
========================  =============  =============

6.3 Interfaces
~~~~~~~~~~~~~~

Each routed signal net of the final database is given one interface: the
slice pin or top pin that it touches, else the unit of its driver. The names
in the tables below stand for these interfaces:

* read: ring SRAM outputs, the address stage, the ring read register and the buffers that serve the spine registers of more than one slice
* bus N: block bus of slice N, from the buffers that serve its spine registers alone to its pins
* results: slice result pins and the result port registers
* path: result path: the selection of the four slices' results, the take, packet and AXI output registers, and the AXI pins
* state: state writes from the port to the slices
* APB: APB bridge, registers and pins
* samples: sample FIFO, transpose, ring writes and the sample pins
* replay: replay control
* scan: scan chains, enable tree and lockup latches
* clock: clock nets
* reset: reset synchronizers and trees
* other: anything else

6.4 Vertical cuts
~~~~~~~~~~~~~~~~~

A vertical cut crosses the spine from its lower edge to its upper edge at
one x. The table below counts the wire segments that cross each cut in each
band, every 200 um and at the halo edges of the SRAM pairs. A net that
crosses twice counts twice.

========  =========  ==========  ====  ==========  =====
x um      part       lower band  ring  upper band  spine
========  =========  ==========  ====  ==========  =====
200.00    west end          243     8           2    253
400.00    west end          244     8           4    256
600.00    west end          345    33          57    435
708.80    west pair         506    66         205    777
800.00    west pair         539    18         199    756
1,000.00  west pair         453    10         212    675
1,200.00  west pair         446    21         204    671
1,400.00  west pair         548    25         334    907
1,501.28  corridor          622    59         414  1,095
1,600.00  corridor          611    68         436  1,115
1,613.60  east pair         630    61         460  1,151
1,800.00  east pair         447    17         397    861
2,000.00  east pair         383    14         355    752
2,200.00  east pair         408    20         429    857
2,400.00  east pair         401    39         475    915
2,406.08  east end          390    49         466    905
2,600.00  east end          173     2         170    345
2,800.00  east end          211     0         202    413
3,000.00  east end           81     0          86    167
========  =========  ==========  ====  ==========  =====

The table below splits the wires across each vertical cut of the lower band
by interface.

=====  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===
x um   read  bus 0  bus 1  bus 2  bus 3  results  path  state  APB  samples  replay  scan  clock  reset  other  all
=====  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===
200       0      0      0      0      0        0    74     22   98       11       0    23      7      8      0  243
400       0      0      0      0      0        0    75     73   48       11       1    22      8      6      0  244
600      37     24      0      0      0        0    80     79    7       57       1    32     16     12      0  345
709     215     14      0      2      0        0    80     81    7       44       1    36     14     12      0  506
800     229     16      0      0      0        0    84     79    1       48      16    32     18     16      0  539
1,000   156     11      0      1      0        0    84     79    0       31      33    26     17     15      0  453
1,200   150      0      0      0      0        3   120     79    0       34       1    35     16      8      0  446
1,400   147      0      0      0      0       83   130     79    0       38       0    42     21      8      0  548
1,501   144      0      0      0      0      108   169     79    0       39       0    49     21     13      0  622
1,600   136      0      0      0      0       73   215    106    0       17       0    30     23     11      0  611
1,614   136      0      0      0      0       69   232    113    0       20       0    26     22     12      0  630
1,800   139      0      0      0      0        1   163     81    0       26       0    18     12      7      0  447
2,000   139      0      0      0      0        2   162     23    0       22       0    22      7      6      0  383
2,200   134      0     18      0      3        7   157      1    0       24       0    35     15     14      0  408
2,400   145      0     43      0      6       78    86      1    0        1       0    24      8      9      0  401
2,406   132      0     47      0      6       80    84      0    0        1       0    23     11      6      0  390
2,600     0      0      0      0      0      145    19      0    0        0       0     6      1      2      0  173
2,800     0      0      0      0      0      174    16      0    0        0       0    10      5      6      0  211
3,000     0      0      0      0      0       62     6      0    0        0       0     5      4      4      0   81
=====  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===

The table below splits the wires across each vertical cut of the upper band
by interface.

=====  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===
x um   read  bus 0  bus 1  bus 2  bus 3  results  path  state  APB  samples  replay  scan  clock  reset  other  all
=====  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===
200       0      0      0      1      0        0     0      0    0        0       0     1      0      0      0    2
400       0      0      0      1      0        0     0      1    0        0       0     2      0      0      0    4
600       9      0      0     29      0        0     0      2    0        0       0     8      5      4      0   57
709     119      2      0     20      0        0     0      3    0       23       0    16     13      9      0  205
800     105      2      0     13      0        0     0      3    0       26       0    21     21      8      0  199
1,000   128      0      0     12      0        0     0      3    0       27       0    16     17      9      0  212
1,200   126      0      0      0      0        0     2      3    0       24       0    25     18      6      0  204
1,400   137      0      0      0      0       86    25      3    0       31       0    28     17      7      0  334
1,501   138      0      0      0      0      114    82      3    0       25       0    29     13     10      0  414
1,600   129      0      0      0      1       76   145     37    0       12       0    21     10      5      0  436
1,614   130      0      0      0      1       67   162     47    0       16       0    21     11      5      0  460
1,800   131      0      0      0      0        1   161     52    0       16       0    20     10      6      0  397
2,000   132      0      0      0      1        1   161     18    0       12       0    16     10      4      0  355
2,200   170      0      0      0     20        4   158      1    0       25       0    22     19     10      0  429
2,400   222      0      2      0     46       68    95      1    0        3       0    23     11      4      0  475
2,406   211      0      2      0     50       69    94      0    0        2       0    22     10      6      0  466
2,600     0      0      0      0      1      146    17      0    0        0       0     0      2      4      0  170
2,800     0      0      0      0      0      180     8      0    0        0       0     3      5      6      0  202
3,000     0      0      0      0      0       70     1      0    0        0       0     2      4      9      0   86
=====  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===

The table below splits the wires across each vertical cut of the ring by
interface.

=====  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===
x um   read  bus 0  bus 1  bus 2  bus 3  results  path  state  APB  samples  replay  scan  clock  reset  other  all
=====  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===
200       0      0      0      0      0        0     0      0    0        8       0     0      0      0      0    8
400       0      0      0      0      0        0     0      0    0        8       0     0      0      0      0    8
600       3      0      0      0      0        0     0      1    0       24       0     2      3      0      0   33
709      48      0      0      1      0        0     0      0    0       10       0     5      2      0      0   66
800      10      0      0      0      0        0     0      0    0        6       0     2      0      0      0   18
1,000     4      0      0      0      0        0     0      0    0        5       0     1      0      0      0   10
1,200     8      2      0      0      0        0     0      0    0        9       0     1      1      0      0   21
1,400     8      2      0      0      0        1     2      0    0        9       0     3      0      0      0   25
1,501    14      4      0      0      0        1    17      0    0       18       0     3      0      2      0   59
1,600     9      0      0      0      1        0    18     23    0        2       0     7      3      5      0   68
1,614     7      0      0      0      1        0    11     25    0        8       0     7      0      2      0   61
1,800     8      0      0      0      2        0     0      0    0        4       0     3      0      0      0   17
2,000     4      0      0      0      0        0     0      2    0        8       0     0      0      0      0   14
2,200    10      0      1      0      0        0     0      0    0        5       0     2      0      2      0   20
2,400    26      0      0      0      1        0     0      0    0        8       0     1      0      3      0   39
2,406    35      0      0      0      2        0     0      0    0        6       0     2      1      3      0   49
2,600     0      0      0      0      0        0     0      0    0        0       0     0      0      2      0    2
2,800     0      0      0      0      0        0     0      0    0        0       0     0      0      0      0    0
3,000     0      0      0      0      0        0     0      0    0        0       0     0      0      0      0    0
=====  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===

6.5 Horizontal cuts
~~~~~~~~~~~~~~~~~~~

A horizontal cut crosses the spine from its west end to its east end at one
y. The cuts lie 1 um inside the spine's edges, at the halo edges of the ring
band and between the two rows of ring SRAMs. The table below counts the wire
segments that cross each cut in each part, with the vertical tracks of that
part on the signal layers. Over the SRAMs only TopMetal1 can carry a
vertical wire, so in the two pair columns these tracks hold for the bands
alone, and the wires across the ring band's halo edges are mostly those that
reach the SRAMs' pins.

=================  ========  ========  =========  ========  =========  ========  ======
cut                y um      west end  west pair  corridor  east pair  east end  all
=================  ========  ========  =========  ========  =========  ========  ======
spine bottom       1,206.82       370        316        51        259       302   1,298
lower band top     1,395.82       404        467       274        481       270   1,896
between ring rows  1,523.60       360         94       287         93       278   1,112
upper band bottom  1,651.38       341        487       269        494       263   1,854
spine top          1,802.06       171        313        36        218       303   1,041
tracks                          3,263      3,649       518      3,650     3,572  14,652
=================  ========  ========  =========  ========  =========  ========  ======

The table below gives the layers of those wires.

=================  ======  ======  =========  ============
cut                Metal2  Metal4  TopMetal1  other layers
=================  ======  ======  =========  ============
spine bottom          685     574          8            31
lower band top        964     797        123            12
between ring rows     312     637        163             0
upper band bottom     916     795        121            22
spine top             586     435          0            20
=================  ======  ======  =========  ============

The table below splits the wires across the ring band's halo edges and
between its two rows of SRAMs by interface and part. A wire between the rows
in a pair column runs over an SRAM.

=================  =========  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===
cut                part       read  bus 0  bus 1  bus 2  bus 3  results  path  state  APB  samples  replay  scan  clock  reset  other  all
=================  =========  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===
lower band top     west end    208      2      0      4      0        0     1     81    0       51       0    23     22     12      0  404
lower band top     west pair   126      1      0      3      0        1    15      0    0      299       0     8     13      1      0  467
lower band top     corridor     20      0      0      0      0        3   144     45    0       28       0    24      6      4      0  274
lower band top     east pair   131      0      2      0      2        0     7     35    0      279       0    11     12      2      0  481
lower band top     east end    214      0      4      0      8        7     0      0    0        3       0    22      6      6      0  270
between ring rows  west end    220      2      0      5      0        0     1     81    0       22       0    20      6      3      0  360
between ring rows  west pair    31      0      0      2      0        1    11      0    0       30       0     6     12      1      0   94
between ring rows  corridor     18      1      0      0      1        3   152     51    0       21       0    24     11      5      0  287
between ring rows  east pair    29      0      2      0      2        0     3     26    0       11       0     8     11      1      0   93
between ring rows  east end    225      0      4      0      7        7     0      0    0        1       0    23      5      6      0  278
upper band bottom  west end    203      2      0      5      0        0     1     81    0       22       0    18      6      3      0  341
upper band bottom  west pair   145      1      0      2      0        0    18      0    0      298       0    10     12      1      0  487
upper band bottom  corridor     25      0      0      0      1        4   140     44    0       25       0    19      6      5      0  269
upper band bottom  east pair   151      0      2      0      5        0     8     33    0      270       0    11     11      3      0  494
upper band bottom  east end    213      0      4      0      6        7     0      0    0        0       0    22      7      4      0  263
=================  =========  ====  =====  =====  =====  =====  =======  ====  =====  ===  =======  ======  ====  =====  =====  =====  ===

7 Slice regions
---------------

The slice's core is 1,521.12 by 1,179.36 um. The strips are the SRAMs with
their halos across the width of their stack, the channels lie between the
strips, and the register strips above code and acc_l are the regions that
hold those SRAMs' registers. The lane region is the rest above the stacks
and the corridor. The table below gives each region's area, its area less
the SRAMs and halos, and the standard-cell area in it with its utilization,
as placed and in the final database.

==========================  ===============  =========  =========  ==========  ======  =========  =====
region                      size um          area um2   free um2   placed um2  placed  final um2  final
==========================  ===============  =========  =========  ==========  ======  =========  =====
nco strip                   784.48 x 122.78     96,318          0           0      --          0     --
channel above nco           784.48 x 62.00      48,638     48,638      10,177   20.9%     13,182  27.1%
code strip                  784.48 x 126.78     99,456          0           0      --          0     --
register strip above code   784.48 x 30.00      23,534     23,534       9,916   42.1%     11,224  47.7%
acc_e strip                 596.48 x 122.78     73,236          0           0      --          0     --
channel above acc_e         596.48 x 62.00      36,982     36,982       8,187   22.1%     10,271  27.8%
acc_p strip                 596.48 x 126.78     75,622          0           0      --          0     --
channel above acc_p         596.48 x 56.00      33,403     33,403       8,147   24.4%     10,153  30.4%
acc_l strip                 596.48 x 126.78     75,622          0           0      --          0     --
register strip above acc_l  596.48 x 30.00      17,894     17,894       8,090   45.2%      9,012  50.4%
corridor                    140.16 x 490.34     68,726     66,238         348    0.5%      1,219   1.8%
lanes, west                 784.48 x 837.80    657,237    657,237     469,674   71.5%    490,556  74.6%
lanes, centre               140.16 x 689.02     96,573     96,557      68,434   70.9%     71,934  74.5%
lanes, east                 596.48 x 655.02    390,706    390,706     279,793   71.6%    296,130  75.8%
lane region, all                             1,185,946  1,185,930     835,907   70.5%    878,855  74.1%
core                                         1,793,948  1,371,190     862,765   62.9%    913,681  66.6%
==========================  ===============  =========  =========  ==========  ======  =========  =====

The table below gives the cell area of each unit in the lane region, the
channels, the register strips and the corridor of the final slice.

==============  =======  ========  ===============  ========  ===========
unit            lanes    channels  register strips  corridor  SRAM strips
==============  =======  ========  ===============  ========  ===========
u_lanes[0]      120,491         0                0         0            0
u_lanes[1]      120,286         0                0         0            0
u_lanes[2]      122,409         0                0         0            0
u_lanes[3]      119,475         0                0       165            0
lane select      25,012         0                0         0            0
u_memory        134,436    31,387           19,614       232            0
u_results       143,445         0                0         0            0
corr_slice own   29,869         0                0         0            0
u_reset_sync        194         0                0         0            0
clock tree       21,011     1,352              203       410            0
scan tree        12,343       711              405         0            0
reset tree        9,489       151               15       412            0
antenna diodes      158         5                0         0            0
==============  =======  ========  ===============  ========  ===========

8 Figures for a review
----------------------

The table below collects the area figures of both levels. Utilization is the
standard-cell area over the core less the SRAMs, their halos and, at the
subsystem, the slices.

=========  ===========================  ======================  =========
level      figure                       size or share           area um2
=========  ===========================  ======================  =========
slice      outline                      1,525.92 x 1,186.92 um  1,811,145
slice      core                         1,521.12 x 1,179.36 um  1,793,948
slice      five SRAMs                                             398,911
slice      SRAMs and halos in the core  halo 4.00 um              422,758
slice      standard cells, synthesized                            720,108
slice      standard cells, placed                        62.9%    862,765
slice      standard cells, final                         66.6%    913,681
slice      lane region                                   74.1%  1,185,946
slice      channels                                               119,022
slice      corridor                                                68,726
slice      hold delay cells, final      910 cells                  14,071
subsystem  outline                      3,181.92 x 3,012.66 um  9,586,043
subsystem  core                         3,177.12 x 3,005.10 um  9,547,563
subsystem  four slices                                          7,244,580
subsystem  four ring SRAMs                                        372,722
subsystem  ring SRAMs and halos         halo 4.00 um              401,882
subsystem  spine                        597.24 um high          1,900,370
subsystem  standard cells, synthesized                            227,796
subsystem  standard cells, placed                        17.2%    327,893
subsystem  standard cells, final                         19.0%    360,953
subsystem  hold delay cells, final      460 cells                   7,268
=========  ===========================  ======================  =========

The slice's signal pins lie on its north edge. The table below gives the
span of each group.

=====================  =====  =========  ========  =======
pins                   count  from x um  to x um   span um
=====================  =====  =========  ========  =======
block bus                265     477.12    921.60   444.48
clock, reset and scan     12     717.60    808.32    90.72
results                  163   1,160.16  1,464.48   304.32
state writes              79      78.72    365.76   287.04
=====================  =====  =========  ========  =======

The subsystem's signal pins lie on its left and bottom edges. The table
below gives the span of each group.

======  =====  =====  ========  ========  =======
edge    pins   count  from um   to um     span um
======  =====  =====  ========  ========  =======
bottom  apb       83     15.84     36.96    21.12
bottom  axis      67     51.84     67.68    15.84
bottom  rst_n      1     77.76     77.76     0.00
bottom  scan      10     75.36     77.76     2.40
left    clk        1     10.08     10.08     0.00
left    fe        19  1,320.90  1,414.14    93.24
======  =====  =====  ========  ========  =======
