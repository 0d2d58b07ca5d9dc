.. written by scripts/area_report.py (make area-report)

==========================================
Area and power by unit of ruhr_det, run V2
==========================================

Inputs
------

===================  ===============================================  ==========  ============
input                file                                                  bytes  sha256
===================  ===============================================  ==========  ============
synthesized netlist  build/flow/ruhr_det/synth.v                      10,919,775  c4a8b02f6af3
finished netlist     build/flow/results/asap7/ruhr_det/eco/6_final.v  12,816,928  a2a69570a4cd
power table          build/signoff/full/power/instances.tsv           19,100,108  910f43ebbfb6
===================  ===============================================  ==========  ============

Cell areas come from 20 Liberty files of the platform (LVT, SS, and the SRAM views).

Synthesized netlist
-------------------

79,953 instances, 79,937 standard cells of 12,380.2 um2 and 16 macros of 6,879.7 um2 (Liberty areas). Registers and macros are placed by their names. Every other cell, clock gates included, goes whole to the unit whose registers, macro input pins and output ports it reaches most often through its forward cone, and inside that unit to the group and line it reaches most often. No cell is split.

778 cells (46.6 um2) reach more than one unit, and 2,022 node cells (138.4 um2) reach more than one group of their node, so these are counted where most of their cone ends.

Units
~~~~~

==============  ======  ==========  =========  ===========  ========  ======  ======  =========
unit             cells  flip-flops  inverters  clock gates  area um2   share  macros  macro um2
==============  ======  ==========  =========  ===========  ========  ======  ======  =========
node 0          15,804       3,737      3,753          157   2,423.1   19.6%       4    1,719.9
node 1          16,982       4,275      4,093          187   2,641.2   21.3%       4    1,719.9
node 2          17,038       4,275      4,145          187   2,644.3   21.4%       4    1,719.9
node 3          15,627       3,736      3,594          157   2,413.2   19.5%       4    1,719.9
nodes together  65,451      16,023     15,585          688  10,121.9   81.8%      16    6,879.7
head             6,269         922      1,368           25     890.0    7.2%       0        0.0
input unit       2,205         924        540           27     388.6    3.1%       0        0.0
output unit      2,530         867        899           40     380.6    3.1%       0        0.0
control plane      401         115        109            0      57.9    0.5%       0        0.0
stations           933         485        273           23     177.9    1.4%       0        0.0
pass-through     2,116       1,058      1,058            0     360.9    2.9%       0        0.0
scan ports          32           0          0            0       2.3    0.0%       0        0.0
total           79,937      20,394     19,832          803  12,380.2  100.0%      16    6,879.7
==============  ======  ==========  =========  ===========  ========  ======  ======  =========

Node groups, four nodes together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ======  ==========  =========  ===========  ========  =====  ========  ======
group            cells  flip-flops  inverters  clock gates  area um2  share  of nodes  macros
==============  ======  ==========  =========  ===========  ========  =====  ========  ======
item queues     15,553       5,894      4,585          280   2,554.3  20.6%     25.2%       0
CMAC            21,219       2,996      4,537          128   3,102.9  25.1%     30.7%       0
scaler          14,807       2,432      3,198          108   2,194.5  17.7%     21.7%       0
bank pipelines   9,821       3,348      2,452          148   1,609.6  13.0%     15.9%      16
control          4,051       1,353        813           24     660.6   5.3%      6.5%       0
==============  ======  ==========  =========  ===========  ========  =====  ========  ======

Node groups by node, area um2 and flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============  =============  =============  =============
group                  node 0         node 1         node 2         node 3
==============  =============  =============  =============  =============
item queues     510.7 / 1,178  768.9 / 1,770  767.7 / 1,770  507.0 / 1,176
CMAC              779.0 / 749    775.3 / 749    772.8 / 749    775.8 / 749
scaler            549.8 / 608    549.4 / 608    547.4 / 608    547.9 / 608
bank pipelines    399.6 / 837    403.1 / 837    409.4 / 837    397.4 / 837
control           184.1 / 365    144.5 / 311    147.0 / 311    185.1 / 366
==============  =============  =============  =============  =============

Lines of the node table, four nodes together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ==============================  ======  ==========  =========  ===========  ========  =====
group           line                             cells  flip-flops  inverters  clock gates  area um2  share
==============  ==============================  ======  ==========  =========  ===========  ========  =====
item queues     forward item queues              5,703       1,962      1,744           91     900.3   7.3%
item queues     back item queues                 6,137       1,968      1,974           93     929.2   7.5%
item queues     link credit returns                 24          12          0            0       4.5   0.0%
item queues     vector input queue                 943         344        352           16     146.5   1.2%
item queues     Gram input queue                   191         160          7            8      50.7   0.4%
item queues     fold queues                        660         448        142           24     147.6   1.2%
item queues     scaled result queues             1,428         872        239           48     309.4   2.5%
item queues     round source command queues        467         128        127            0      66.1   0.5%
CMAC            cmac                            21,219       2,996      4,537          128   3,102.9  25.1%
scaler          scaler multiplier               11,524       1,440      2,330           64   1,673.9  13.5%
scaler          scaler                           3,283         992        868           44     520.6   4.2%
bank pipelines  mac issue registers              1,897         672        439           32     316.1   2.6%
bank pipelines  own issue registers              1,650         668        319           32     297.7   2.4%
bank pipelines  update operands                    790         288        166           16     143.8   1.2%
bank pipelines  multiplier registers               732         576         98           32     182.9   1.5%
bank pipelines  reciprocal registers             2,097         640        761            0     299.6   2.4%
bank pipelines  entry registers                    201         188          0            8      57.4   0.5%
bank pipelines  factor write registers             182          64         17            4      33.7   0.3%
bank pipelines  banks and bank clock gates       1,227           0        419           16     127.7   1.0%
bank pipelines  output reader                    1,045         252        233            8     150.6   1.2%
control         round source                       592         119        111            0      82.2   0.7%
control         broadcast capture                  310         200         96           12      65.8   0.5%
control         column reads and pivot request     937         400        181           12     167.9   1.4%
control         link credit counters               141          36         21            0      23.0   0.2%
control         fold gaps                          268          96         33            0      43.9   0.4%
control         arrival counters                   552         140         92            0      90.0   0.7%
control         block tables                       716         254        177            0     114.8   0.9%
control         other control                      535         108        102            0      73.1   0.6%
==============  ==============================  ======  ==========  =========  ===========  ========  =====

Groups outside the nodes
~~~~~~~~~~~~~~~~~~~~~~~~

=============  =============  =============================  =====  ==========  =========  ===========  ========  =====
unit           group          line                           cells  flip-flops  inverters  clock gates  area um2  share
=============  =============  =============================  =====  ==========  =========  ===========  ========  =====
head           pivot unit     column scaling                 2,882         355        613           16     412.1   3.3%
head           pivot unit     pivot unit                       890         224        240            9     132.9   1.1%
head           pivot unit     reciprocal square root         2,087         275        423            0     290.9   2.3%
head           sequencer      sequencer                        410          68         92            0      54.1   0.4%
input unit     input unit     beat counting and descriptors    990         258        239            8     145.8   1.2%
input unit     input unit     input stream readies              13           0          0            0       1.8   0.0%
input unit     input unit     node bus registers               373         146         27            7      71.6   0.6%
input unit     input unit     skid buffers                     829         520        274           12     169.4   1.4%
output unit    gather lanes   gather stations                  426         204        198           12      72.3   0.6%
output unit    output unit    block queue                      372          87        116            0      48.1   0.4%
output unit    output unit    estimate port                    139           0        138            0       6.1   0.0%
output unit    output unit    estimate registers               719         276        151           12     119.3   1.0%
output unit    output unit    lane queues                      725         264        268           16     113.2   0.9%
output unit    output unit    output control                   149          36         28            0      21.6   0.2%
control plane  control plane  configuration crossing           152          54         46            0      23.7   0.2%
control plane  control plane  error crossing                    52          21         22            0       8.2   0.1%
control plane  control plane  register file                    191          36         39            0      24.6   0.2%
control plane  control plane  reset synchronizers                6           4          2            0       1.4   0.0%
stations       stations       block information                 47          22          3            0       9.1   0.1%
stations       stations       command and freed flags            6           3          0            0       1.1   0.0%
stations       stations       node input bus                   456         234        208           11      80.5   0.7%
stations       stations       pivot broadcast                   53          50          0            3      15.4   0.1%
stations       stations       pivot request                    246          60         61            3      36.2   0.3%
stations       stations       return path                      125         116          1            6      35.6   0.3%
pass-through   pass-through   pass-through stations          2,116       1,058      1,058            0     360.9   2.9%
scan ports     scan ports     scan outputs                      32           0          0            0       2.3   0.0%
=============  =============  =============================  =====  ==========  =========  ===========  ========  =====

Cell types
~~~~~~~~~~

81 masters among the standard cells.

By count:

========  ======  ========  ========  =======
master     cells  of cells  area um2  of area
========  ======  ========  ========  =======
DFFHQNx1  20,064     25.1%   5,850.7    47.3%
INVx1     18,748     23.5%     820.0     6.6%
FAx1       7,394      9.2%   1,509.3    12.2%
AO32x1     7,231      9.0%     843.4     6.8%
OR2x2      3,110      3.9%     272.1     2.2%
AND2x2     2,574      3.2%     225.2     1.8%
OA332x1    2,362      3.0%     378.8     3.1%
OA22x2     1,644      2.1%     239.7     1.9%
AO21x1     1,606      2.0%     140.5     1.1%
OA222x2    1,449      1.8%     253.5     2.0%
XOR2x2     1,087      1.4%     174.3     1.4%
NOR2x1       960      1.2%      84.0     0.7%
INVx2        837      1.0%      48.8     0.4%
OAI22x1      804      1.0%     117.2     0.9%
ICGx1        803      1.0%     210.7     1.7%
AO332x1      801      1.0%     128.5     1.0%
OA21x2       757      0.9%      77.3     0.6%
NAND2x1      739      0.9%      64.6     0.5%
XNOR2x2      627      0.8%     100.6     0.8%
AO22x1       572      0.7%      75.1     0.6%
========  ======  ========  ========  =======

By area:

========  ======  ========  ========  =======
master     cells  of cells  area um2  of area
========  ======  ========  ========  =======
DFFHQNx1  20,064     25.1%   5,850.7    47.3%
FAx1       7,394      9.2%   1,509.3    12.2%
AO32x1     7,231      9.0%     843.4     6.8%
INVx1     18,748     23.5%     820.0     6.6%
OA332x1    2,362      3.0%     378.8     3.1%
OR2x2      3,110      3.9%     272.1     2.2%
OA222x2    1,449      1.8%     253.5     2.0%
OA22x2     1,644      2.1%     239.7     1.9%
AND2x2     2,574      3.2%     225.2     1.8%
ICGx1        803      1.0%     210.7     1.7%
XOR2x2     1,087      1.4%     174.3     1.4%
AO21x1     1,606      2.0%     140.5     1.1%
AO332x1      801      1.0%     128.5     1.0%
OAI22x1      804      1.0%     117.2     0.9%
XNOR2x2      627      0.8%     100.6     0.8%
NOR2x1       960      1.2%      84.0     0.7%
DFFHQNx2     262      0.3%      80.2     0.6%
OA21x2       757      0.9%      77.3     0.6%
AO22x1       572      0.7%      75.1     0.6%
OA331x1      479      0.6%      69.8     0.6%
========  ======  ========  ========  =======

Area by cell kind, um2
~~~~~~~~~~~~~~~~~~~~~~

Node groups are summed over the four nodes.

===================  ==========  ===========  =========  =======  ==============  ============  ============  =========
unit                 flip-flops  clock gates  inverters  buffers  adders and XOR  AND-OR gates  simple gates  tie cells
===================  ==========  ===========  =========  =======  ==============  ============  ============  =========
node item queues        1,718.7         73.5      203.0      3.2            19.5         457.7          78.6        0.0
node CMAC                 877.6         33.6      208.2     10.7           996.4         682.5         293.9        0.0
node scaler               710.1         28.3      143.4      1.1           562.5         577.3         171.7        0.0
node bank pipelines       976.3         38.8      107.5      1.4            28.2         377.7          79.5        0.0
node control              394.6          6.3       35.6      1.1            46.9         117.3          58.8        0.0
head                      269.4          6.6       60.9      1.2           193.6         279.5          78.9        0.0
input unit                269.5          7.1       23.7      0.4            10.2          57.1          20.6        0.0
output unit               252.9         10.5       39.5      0.4             1.5          55.7          20.0        0.0
control plane              33.7          0.0        4.8      1.1             0.0          13.1           5.2        0.0
stations                  141.4          6.0       12.0      0.0             0.0          17.4           1.0        0.0
pass-through              308.5          0.0       52.4      0.0             0.0           0.0           0.0        0.0
scan ports                  0.0          0.0        0.0      2.3             0.0           0.0           0.0        0.0
total                   5,952.8        210.7      891.1     22.9         1,858.9       2,635.2         808.4        0.1
===================  ==========  ===========  =========  =======  ==============  ============  ============  =========

Inverters on flip-flop outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

13,044 inverters (587.1 um2) take their input straight from a flip-flop output, on 13,043 of the 20,394 flip-flops. The last column counts the inverters that are the only load of that output.

========  ======  ========  =========
inverter   cells  area um2  only load
========  ======  ========  =========
INVx1     12,226     534.8      8,853
INVx2        671      39.1        431
INVx4         55       4.8          0
INVx3         54       3.9          0
INVx5         22       2.2          0
INVx6          9       1.0          0
INVx8          4       0.6          0
INVx11         3       0.6          0
========  ======  ========  =========

By the unit of the flip-flop:

===================  =========
unit                 inverters
===================  =========
node item queues         3,665
node CMAC                1,546
node scaler              1,203
node bank pipelines      2,400
node control               815
head                       572
input unit                 560
output unit                713
control plane               92
stations                   420
pass-through             1,058
===================  =========

Units in the finished netlist
-----------------------------

The same attribution on the finished netlist, with the change from the synthesized one.

1,652 cells (139.8 um2) reach more than one unit, and 3,473 node cells (303.0 um2) reach more than one group of their node, so these are counted where most of their cone ends.
783 cells drive no register, macro or port. 783 have no register in their fan-in either and stand in the row "(drives nothing)".

================  =======  =======  ==========  =========  ===========  ========  ==========  ======
unit                cells   change  flip-flops  inverters  clock gates  area um2  change um2   share
================  =======  =======  ==========  =========  ===========  ========  ==========  ======
node 0             18,597   +2,793       3,737      4,026          157   2,947.6      +524.5   18.8%
node 1             20,133   +3,151       4,275      4,359          187   3,231.5      +590.2   20.7%
node 2             20,619   +3,581       4,275      4,460          187   3,270.9      +626.6   20.9%
node 3             18,134   +2,507       3,736      3,912          157   2,911.2      +498.0   18.6%
head                7,011     +742         922      1,487           25   1,024.7      +134.6    6.6%
input unit          3,827   +1,622         924        581           27     593.7      +205.1    3.8%
output unit         3,232     +702         867        942           40     503.1      +122.4    3.2%
control plane         521     +120         115        111            0      76.7       +18.9    0.5%
stations            1,177     +244         485        281           23     236.0       +58.1    1.5%
pass-through        7,184   +5,068       1,058      2,598            0     809.8      +448.9    5.2%
scan ports             55      +23           0         13            0       4.1        +1.8    0.0%
(drives nothing)      783     +783           0          0            0      34.2       +34.2    0.2%
total             101,273  +21,336      20,394     22,770          803  15,643.6    +3,263.4  100.0%
================  =======  =======  ==========  =========  ===========  ========  ==========  ======

Node groups, four nodes together:

==============  ======  ======  ==========  ========  ==========  =====
group            cells  change  flip-flops  area um2  change um2  share
==============  ======  ======  ==========  ========  ==========  =====
item queues     19,094  +3,541       5,894   3,294.5      +740.2  21.1%
CMAC            23,168  +1,949       2,996   3,508.4      +405.5  22.4%
scaler          16,046  +1,239       2,432   2,497.8      +303.3  16.0%
bank pipelines  14,411  +4,590       3,348   2,241.9      +632.3  14.3%
control          4,764    +713       1,353     818.6      +158.0   5.2%
==============  ======  ======  ==========  ========  ==========  =====

Cell types
~~~~~~~~~~

93 masters among the standard cells.

By count:

=======  ======  ========  ========  =======
master    cells  of cells  area um2  of area
=======  ======  ========  ========  =======
SDFHx1   19,795     19.5%   7,215.3    46.1%
INVxp33  11,737     11.6%     513.4     3.3%
BUFx2    11,665     11.5%     850.4     5.4%
FAx1      7,392      7.3%   1,508.9     9.6%
AO32x1    7,201      7.1%     839.9     5.4%
INVx1     6,600      6.5%     288.7     1.8%
BUFx4     3,377      3.3%     344.7     2.2%
OR2x2     3,114      3.1%     272.4     1.7%
AND2x2    2,558      2.5%     223.8     1.4%
OA332x1   2,349      2.3%     376.7     2.4%
INVx2     2,267      2.2%     132.2     0.8%
OA22x2    1,647      1.6%     240.1     1.5%
AO21x1    1,532      1.5%     134.0     0.9%
OA222x2   1,449      1.4%     253.5     1.6%
INVxp67   1,244      1.2%      54.4     0.3%
TIELOx1     973      1.0%      42.6     0.3%
XOR2x2      852      0.8%     136.6     0.9%
ICGx1       803      0.8%     210.7     1.3%
OAI22x1     800      0.8%     116.6     0.7%
AO332x1     797      0.8%     127.8     0.8%
=======  ======  ========  ========  =======

By area:

=======  ======  ========  ========  =======
master    cells  of cells  area um2  of area
=======  ======  ========  ========  =======
SDFHx1   19,795     19.5%   7,215.3    46.1%
FAx1      7,392      7.3%   1,508.9     9.6%
BUFx2    11,665     11.5%     850.4     5.4%
AO32x1    7,201      7.1%     839.9     5.4%
INVxp33  11,737     11.6%     513.4     3.3%
OA332x1   2,349      2.3%     376.7     2.4%
BUFx4     3,377      3.3%     344.7     2.2%
INVx1     6,600      6.5%     288.7     1.8%
OR2x2     3,114      3.1%     272.4     1.7%
OA222x2   1,449      1.4%     253.5     1.6%
OA22x2    1,647      1.6%     240.1     1.5%
AND2x2    2,558      2.5%     223.8     1.4%
ICGx1       803      0.8%     210.7     1.3%
SDFHx2      500      0.5%     189.5     1.2%
XOR2x2      852      0.8%     136.6     0.9%
AO21x1    1,532      1.5%     134.0     0.9%
INVx2     2,267      2.2%     132.2     0.8%
AO332x1     797      0.8%     127.8     0.8%
OAI22x1     800      0.8%     116.6     0.7%
BUFx6f      771      0.8%     112.4     0.7%
=======  ======  ========  ========  =======

Area by cell kind, um2
~~~~~~~~~~~~~~~~~~~~~~

Node groups are summed over the four nodes.

===================  ==========  ===========  =========  =======  ==============  ============  ============  =========
unit                 flip-flops  clock gates  inverters  buffers  adders and XOR  AND-OR gates  simple gates  tie cells
===================  ==========  ===========  =========  =======  ==============  ============  ============  =========
node item queues        2,148.4         73.5      235.3    281.9            19.5         457.5          78.5        0.0
node CMAC               1,098.0         33.6      228.8    169.1         1,000.6         683.5         294.8        0.0
node scaler               889.1         28.3      156.6    108.1           565.5         578.0         172.2        0.0
node bank pipelines     1,220.4         38.8      119.2    368.6            28.2         378.0          80.5        8.0
node control              493.2          6.3       39.2     56.7            47.0         117.3          58.9        0.0
head                      337.2          6.6       68.9     57.5           195.8         279.8          78.9        0.0
input unit                336.9          7.1       26.5    135.6            10.2          57.1          20.4        0.0
output unit               316.1         10.5       42.0     57.2             1.5          55.7          20.0        0.0
control plane              42.0          0.0        4.9     11.0             0.0          13.1           5.2        0.6
stations                  176.8          6.0       12.8     21.1             0.0          18.1           1.1        0.0
pass-through              385.6          0.0      137.8    286.4             0.0           0.0           0.0        0.0
scan ports                  0.0          0.0        0.8      3.4             0.0           0.0           0.0        0.0
(drives nothing)            0.0          0.0        0.0      0.0             0.0           0.0           0.0       34.2
total                   7,443.8        210.7    1,072.8  1,556.5         1,868.2       2,638.1         810.5       42.9
===================  ==========  ===========  =========  =======  ==============  ============  ============  =========

Inverters on flip-flop outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

12,713 inverters (576.8 um2) take their input straight from a flip-flop output, on 12,627 of the 20,394 flip-flops. The last column counts the inverters that are the only load of that output.

========  =====  ========  =========
inverter  cells  area um2  only load
========  =====  ========  =========
INVxp33   8,881     388.5          1
INVx1     2,607     114.0         66
INVx2       720      42.0         34
INVxp67     257      11.2          0
INVx3       135       9.8         11
INVx4        76       6.6         13
INVx5        18       1.8          1
INVx6        10       1.2          2
INVx8         4       0.6          0
INVx13        3       0.7          0
INVx11        2       0.4          0
========  =====  ========  =========

By the unit of the flip-flop:

===================  =========
unit                 inverters
===================  =========
node item queues         3,659
node CMAC                1,557
node scaler              1,182
node bank pipelines      2,240
node control               817
head                       560
input unit                 547
output unit                654
control plane               93
stations                   346
pass-through             1,058
===================  =========

Layout additions
----------------

The finished netlist holds 101,273 standard cells of 15,643.6 um2 against 79,937 of 12,380.2 um2 after synthesis. It holds no fill, tap or decap cells.

=========================  =======  ========
step                         cells  area um2
=========================  =======  ========
after synthesis             79,937  12,380.2
removed by the layout         -560     -51.5
changed master, same name   37,128  +1,506.4
added by the layout        +21,896  +1,808.4
finished                   101,273  15,643.6
=========================  =======  ========

Name prefixes of the added cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Digits are replaced by #, and a name made of another instance name and a number is shown as (instance name)_#.

==================  ======  ========  ================================================
prefix               cells  area um2  masters
==================  ======  ========  ================================================
hold#               11,677     944.5  BUFx2 8,480, BUFx4 3,197
rebuffer#            5,797     458.4  BUFx2 1,467, INVx2 1,345, INVx1 1,102, BUFx3 431
(instance name)_#      981      42.9  TIELOx1 973, TIEHIx1 8
input#                 869      64.7  BUFx2 819, BUFx4 33, BUFx3 16, BUFx12f 1
clkbuf_#__#\_          803     123.7  BUFx6f 300, BUFx5 172, BUFx8 101, BUFx4f 76
output#                723      53.1  BUFx2 705, BUFx3 16, BUFx6f 2
clkbuf_leaf_#__#\_     453      53.7  BUFx3 127, BUFx4 94, BUFx2 85, BUFx6f 65
remap#                 219      23.6  MAJx2 26, OA21x2 19, AO21x1 16, INVx1 14
clkbuf_leaf_#_clk      165      22.4  BUFx4f 57, BUFx5 56, BUFx6f 23, BUFx12f 9
clkbuf_#_#__f__#\_     115      11.1  BUFx2 98, BUFx12f 7, BUFx6f 3, BUFx16f 2
eco_hold_#              48       2.8  HB1xp67 48
clkbuf_#_#__f_clk       16       3.1  BUFx12f 6, BUFx6f 3, BUFx4f 2, BUFx4 2
load_slew#              16       1.6  BUFx2 11, BUFx4 1, BUFx16f 1, BUFx8 1
clkbuf_leaf_#_hclk       8       1.6  BUFx10 8
clkbuf_#_#_#_clk         3       0.6  BUFx12 2, BUFx4 1
clkbuf_#_clk             1       0.1  BUFx6f 1
clkbuf_#_hclk            1       0.2  BUFx12 1
clkbuf_#_#_#__#\_        1       0.3  BUFx12f 1
==================  ======  ========  ================================================

Added cells by class
~~~~~~~~~~~~~~~~~~~~

Cells named ``clkbuf_`` or driving a clock net (one that reaches a clock pin through buffers, inverters or clock gates) form the clock tree. The other classes follow the name prefix and, for hold and tie cells, the master.

==================  ======  ========  ========  ================================================================  ================================================
class                cells  area um2  of final  prefixes                                                          masters
==================  ======  ========  ========  ================================================================  ================================================
clock tree           1,566     216.9      1.4%  clkbuf_#__#\_ 803, clkbuf_leaf_#__#\_ 453, clkbuf_leaf_#_clk 165  BUFx6f 395, BUFx5 231, BUFx2 183, BUFx4f 155
port buffers         1,592     117.8      0.8%  input# 869, output# 723                                           BUFx2 1,524, BUFx4 33, BUFx3 32, BUFx6f 2
hold buffers        11,725     947.3      6.1%  hold# 11,677, eco_hold_# 48                                       BUFx2 8,480, BUFx4 3,197, HB1xp67 48
repair buffers       5,813     460.0      2.9%  rebuffer# 5,797, load_slew# 16                                    BUFx2 1,478, INVx2 1,345, INVx1 1,102, BUFx3 432
restructured gates     219      23.6      0.2%  remap# 219                                                        MAJx2 26, OA21x2 19, AO21x1 16, INVx1 14
tie cells              981      42.9      0.3%  (instance name)_# 981                                             TIELOx1 973, TIEHIx1 8
total               21,896   1,808.4     11.6%
==================  ======  ========  ========  ================================================================  ================================================

Added cells by unit
~~~~~~~~~~~~~~~~~~~

Each added cell is counted in the unit of the registers and pins it reaches, as in the unit tables.

===================  ==========  ============  ============  ==============  ==================  =========  ========
unit                 clock tree  port buffers  hold buffers  repair buffers  restructured gates  tie cells  area um2
===================  ==========  ============  ============  ==============  ==================  =========  ========
node item queues            385             1         2,144           1,059                  22          0     315.2
node CMAC                   211             7           962             924                 116          0     207.6
node scaler                 166             0           673             447                  36          0     124.9
node bank pipelines         321             1         3,558             528                   3        184     387.2
node control                173             0           332             212                   0          0      60.2
head                         74            10           366             320                  41          1      70.7
input unit                   63           266         1,198             101                   1          0     138.6
output unit                  67           140           333             163                   0          0      59.7
control plane                10            78            24              11                   0         13      11.7
stations                     33             0            89             125                   0          0      21.9
pass-through                 63         1,058         2,046           1,902                   0          0     372.4
scan ports                    0            31             0              21                   0          0       4.0
(drives nothing)              0             0             0               0                   0        783      34.2
===================  ==========  ============  ============  ==============  ==================  =========  ========

Hold buffers
~~~~~~~~~~~~

11,725 hold buffers and delay cells (947.3 um2). The first table gives what each one drives itself. The second follows chains of added buffers to the first pin that was there before, and names the driver at the start of the chain.

============================  =====  =====
drives                        cells  share
============================  =====  =====
flip-flop SI                  5,167  44.1%
added buffer                  4,429  37.8%
flip-flop D                   1,393  11.9%
logic input                     383   3.3%
SRAM pin                        261   2.2%
flip-flop SI and logic input     40   0.3%
added buffer and logic input     35   0.3%
SRAM pin and logic input          7   0.1%
output port                       6   0.1%
added buffer and flip-flop D      2   0.0%
flip-flop D and flip-flop SI      2   0.0%
============================  =====  =====

============================  =====  =====  ========  ==============  ===============  ==========
chain ends at                 cells  share  area um2  from flip-flop  from input port  from logic
============================  =====  =====  ========  ==============  ===============  ==========
flip-flop SI                  5,890  50.2%     458.6           5,810               79           1
flip-flop D                   3,491  29.8%     288.8               6            2,826         659
logic input                   1,115   9.5%      98.4             488                1         626
SRAM pin                      1,100   9.4%      91.0               2                0       1,098
flip-flop SI and logic input     89   0.8%       7.0              89                0           0
SRAM pin and logic input         24   0.2%       2.0               4                0          20
output port                      12   0.1%       1.0               0                0          12
flip-flop D and flip-flop SI      4   0.0%       0.3               4                0           0
============================  =====  =====  ========  ==============  ===============  ==========

Chains that start at an input port, by port:

=============  =====
port           cells
=============  =====
pass_in_data   1,920
mf_data          423
gram_data        393
scan_in           79
pass_in_tag       58
gram_exponent     12
mf_exponent        9
pass_in_valid      4
gram_last          3
mf_last            3
hresetn            1
ahb_hwdata         1
=============  =====

By the line of the unit tables that the hold buffers serve (top 15):

============  ==============  =============================  =====
unit          group           line                           cells
============  ==============  =============================  =====
nodes         bank pipelines  banks and bank clock gates     2,193
pass-through  pass-through    pass-through stations          2,046
input unit    input unit      skid buffers                   1,005
nodes         CMAC            cmac                             962
nodes         item queues     back item queues                 704
nodes         item queues     forward item queues              626
nodes         bank pipelines  own issue registers              473
nodes         item queues     scaled result queues             402
nodes         scaler          scaler multiplier                358
nodes         bank pipelines  mac issue registers              343
nodes         scaler          scaler                           315
nodes         bank pipelines  multiplier registers             242
nodes         item queues     fold queues                      206
head          pivot unit      pivot unit                       204
input unit    input unit      beat counting and descriptors    154
============  ==============  =============================  =====

Repair buffers
~~~~~~~~~~~~~~

5,813 repair buffers (460.0 um2) on 2,613 nets. Each buffer is counted on the net of the driver that was there before the layout, found by following added buffers back.

The 20 nets with the most added buffers:

===========================================  ===  ===========  ======================================  =======  ========  =========
driver                                       pin  master       unit, line                              buffers  area um2  endpoints
===========================================  ===  ===========  ======================================  =======  ========  =========
scan_en                                                        port                                        929     127.8     21,195
u_reset_sync.reset_n_out$_DFF_PN0\_          QN   DFFASRHQNx1  control plane, reset synchronizers           47       4.1        909
_090630\_                                    Y    INVx2        node 2, back item queues                     15       1.2        238
_096404\_                                    Y    INVx2        node 1, banks and bank clock gates           13       0.6         72
remap12008                                   Y    NOR2x1       input unit, skid buffers                     11       0.8        145
_089192\_                                    Y    INVx1        node 1, scaler multiplier                    11       0.5         95
_090627\_                                    Y    INVx5        output unit, estimate registers              10       0.8        400
_127739\_                                    Y    OR2x4        input unit, node bus registers               10       0.7        141
_105925\_                                    Y    INVx2        node 2, cmac                                  8       0.6         60
g_node[3].u_node.u_cmac.a_im[2]$_DFFE_PP\_   QN   SDFHx1       node 3, cmac                                  7       0.5         54
g_node[3].u_node.u_cmac.a_im[4]$_DFFE_PP\_   QN   SDFHx3       node 3, cmac                                  7       0.7         59
_098596\_                                    Y    INVx1        node 3, banks and bank clock gates            7       0.3         36
_138180\_                                    Y    OA21x2       node 1, back item queues                      7       0.6        136
g_node[2].u_node.u_cmac.a_im[2]$_DFFE_PP\_   QN   SDFHx2       node 2, cmac                                  6       0.4         60
_099103\_                                    Y    AND2x2       node 2, cmac                                  6       0.4        120
_143239\_                                    Y    OR3x1        node 2, back item queues                      6       0.4        133
g_node[2].u_node.u_cmac.a_re[1]$_DFFE_PP\_   QN   SDFHx1       node 2, cmac                                  6       0.7         64
g_node[2].u_node.u_cmac.a_im[12]$_DFFE_PP\_  QN   SDFHx3       node 2, cmac                                  6       0.5         60
g_node[2].u_node.u_cmac.a_re[3]$_DFFE_PP\_   QN   SDFHx2       node 2, cmac                                  6       0.5         59
g_node[0].u_node.request_valid$_SDFF_PP0\_   QN   SDFHx1       node 0, column reads and pivot request        6       0.5        122
===========================================  ===  ===========  ======================================  =======  ========  =========

By the register behind the net, bits and nodes together (top 15):

============================================  =======
driver                                        buffers
============================================  =======
logic of pass-through, pass-through stations    1,829
port scan_en                                      929
logic of nodes, back item queues                  465
logic of nodes, cmac                              300
g_node[\*].u_node.u_cmac.a_im                     203
logic of nodes, forward item queues               185
g_node[\*].u_node.u_cmac.a_re                     177
logic of nodes, scaler multiplier                 148
logic of nodes, scaled result queues              103
logic of stations, node input bus                  92
logic of nodes, banks and bank clock gates         79
u_pivot_unit.request_data_q                        66
logic of nodes, reciprocal registers               66
logic of head, column scaling                      63
logic of nodes, broadcast capture                  55
============================================  =======

Changed and removed cells
~~~~~~~~~~~~~~~~~~~~~~~~~

37,128 cells kept their names and changed master.

======================  ======  ========
change                   cells  area um2
======================  ======  ========
scan swap               20,392  +1,491.0
resized, same function  16,736     +15.5
======================  ======  ========

The 15 most frequent changes:

========  =========  ======  ========
from      to          cells  area um2
========  =========  ======  ========
DFFHQNx1  SDFHx1     19,795  +1,443.1
INVx1     INVxp33    11,736      +0.0
INVx1     INVxp67     1,244      +0.0
INVx1     INVx2         759     +11.1
NOR2x1    NOR2xp67      755      +0.0
INVx2     INVx1         609      -8.9
NAND2x1   NAND2xp67     429      +0.0
DFFHQNx1  SDFHx2        266     +23.3
XOR2x2    XOR2x1        243      +3.5
DFFHQNx2  SDFHx2        234     +17.1
XNOR2x2   XNOR2x1       180      +2.6
INVx1     INVx3          86      +2.5
AO21x1    AO21x2         84      +1.2
DFFHQNx3  SDFHx3         66      +4.8
INVx2     INVx3          44      +0.6
========  =========  ======  ========

560 cells of the synthesized netlist are missing from the finished one (51.5 um2), by master (top 10):

======  =====  ========
master  cells  area um2
======  =====  ========
BUFx2     123       9.0
INVx1      71       3.1
BUFx4      62       6.3
AND2x2     31       2.7
INVx4      26       2.3
OR2x2      25       2.2
INVx2      23       1.3
BUFx3      21       1.8
AO21x1     16       1.4
INVx3      15       1.1
======  =====  ========

Power
-----

Read from build/signoff/full/power/instances.tsv, 232,667 instances, 58.358 mW in total. Cells driving a clock net count with the clock tree, and every cell stands in the unit of the area tables.

Power by class, mW
~~~~~~~~~~~~~~~~~~

==========================  ========  =========  =======  ======  =====
class                       internal  switching  leakage   total  share
==========================  ========  =========  =======  ======  =====
SRAM macros                   17.188      0.241    2.062  19.492  33.4%
clock tree and clock gates     2.620      3.987    0.063   6.669  11.4%
registers                     12.344      1.673    0.526  14.542  24.9%
logic                          5.549     11.527    0.579  17.655  30.3%
fill, tap and decap            0.000      0.000    0.000   0.000   0.0%
==========================  ========  =========  =======  ======  =====

Power by unit and class, mW
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===========  ==========================  =========  ======  ======  ======
unit                 SRAM macros  clock tree and clock gates  registers   logic   total   share
===================  ===========  ==========================  =========  ======  ======  ======
node 0                     4.872                       1.283      2.599   2.467  11.221   19.2%
node 1                     4.870                       1.364      2.927   2.900  12.060   20.7%
node 2                     4.872                       1.436      2.890   2.898  12.096   20.7%
node 3                     4.878                       1.208      2.607   2.370  11.062   19.0%
head                       0.000                       0.298      0.428   0.087   0.813    1.4%
input unit                 0.000                       0.255      0.451   0.074   0.779    1.3%
output unit                0.000                       0.206      0.257   0.067   0.530    0.9%
control plane              0.000                       0.036      0.079   0.004   0.120    0.2%
stations                   0.000                       0.133      0.180   0.035   0.348    0.6%
pass-through               0.000                       0.451      2.125   6.727   9.302   15.9%
scan ports                 0.000                       0.000      0.000   0.028   0.028    0.0%
(drives nothing)           0.000                       0.000      0.000   0.000   0.000    0.0%
fill, tap and decap        0.000                       0.000      0.000   0.000   0.000    0.0%
total                     19.492                       6.669     14.542  17.655  58.358  100.0%
===================  ===========  ==========================  =========  ======  ======  ======

==============  ===========  ==========================  =========  =====  ======  =====  ========
group           SRAM macros  clock tree and clock gates  registers  logic   total  share  of nodes
==============  ===========  ==========================  =========  =====  ======  =====  ========
item queues           0.000                       1.517      2.473  1.773   5.763   9.9%     12.4%
CMAC                  0.000                       1.687      4.880  6.603  13.171  22.6%     28.4%
scaler                0.000                       0.478      0.650  0.672   1.801   3.1%      3.9%
bank pipelines       19.492                       1.084      1.999  1.481  24.055  41.2%     51.8%
control               0.000                       0.524      1.020  0.106   1.650   2.8%      3.6%
==============  ===========  ==========================  =========  =====  ======  =====  ========
