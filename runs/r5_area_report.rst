.. written by scripts/area_report.py (make area-report)

==========================================
Area and power by unit of ruhr_det, run R5
==========================================

Inputs
------

===================  ===============================================  ==========  ============
input                file                                                  bytes  sha256
===================  ===============================================  ==========  ============
synthesized netlist  build/flow/ruhr_det/synth.v                       9,987,982  bde78c623b67
finished netlist     build/flow/results/asap7/ruhr_det/eco/6_final.v  11,224,233  85b1407fea63
power table          build/signoff/full/power/instances.tsv           17,108,027  fd4632844f44
===================  ===============================================  ==========  ============

Cell areas come from 20 Liberty files of the platform (LVT, SS, and the SRAM views).

Synthesized netlist
-------------------

71,767 instances, 71,751 standard cells of 11,573.6 um2 and 16 macros of 6,879.7 um2 (Liberty areas). Registers and macros are placed by their names. Every other cell, clock gates included, goes whole to the unit whose registers, macro input pins and output ports it reaches most often through its forward cone, and inside that unit to the group and line it reaches most often. No cell is split.

752 cells (45.8 um2) reach more than one unit, and 1,971 node cells (135.9 um2) reach more than one group of their node, so these are counted where most of their cone ends.

Units
~~~~~

==============  ======  ==========  =========  ===========  ========  ======  ======  =========
unit             cells  flip-flops  inverters  clock gates  area um2   share  macros  macro um2
==============  ======  ==========  =========  ===========  ========  ======  ======  =========
node 0          14,039       3,573      3,076          185   2,239.1   19.3%       4    1,719.9
node 1          14,831       4,116      3,091          223   2,443.1   21.1%       4    1,719.9
node 2          14,896       4,116      3,133          223   2,445.2   21.1%       4    1,719.9
node 3          13,903       3,572      2,880          183   2,234.6   19.3%       4    1,719.9
nodes together  57,669      15,377     12,180          814   9,362.0   80.9%      16    6,879.7
head             6,043         866      1,256           28     858.0    7.4%       0        0.0
input unit       2,166         924        508           32     386.3    3.3%       0        0.0
output unit      2,390         875        853           50     373.5    3.2%       0        0.0
control plane      401         115        107            0      58.0    0.5%       0        0.0
stations           934         485        290           27     177.2    1.5%       0        0.0
pass-through     2,116       1,058      1,058            0     356.2    3.1%       0        0.0
scan ports          32           0          0            0       2.3    0.0%       0        0.0
total           71,751      19,700     16,252          951  11,573.6  100.0%      16    6,879.7
==============  ======  ==========  =========  ===========  ========  ======  ======  =========

Node groups, four nodes together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ======  ==========  =========  ===========  ========  =====  ========  ======
group            cells  flip-flops  inverters  clock gates  area um2  share  of nodes  macros
==============  ======  ==========  =========  ===========  ========  =====  ========  ======
item queues     12,132       5,944      2,237          342   2,375.7  20.5%     25.4%       0
CMAC            18,618       2,524      4,272          136   2,712.0  23.4%     29.0%       0
scaler          14,267       2,208      3,023          124   2,094.6  18.1%     22.4%       0
bank pipelines   8,515       3,348      1,755          188   1,513.9  13.1%     16.2%      16
control          4,137       1,353        893           24     665.8   5.8%      7.1%       0
==============  ======  ==========  =========  ===========  ========  =====  ========  ======

Node groups by node, area um2 and flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============  =============  =============  =============
group                  node 0         node 1         node 2         node 3
==============  =============  =============  =============  =============
item queues     480.3 / 1,188  709.8 / 1,785  708.6 / 1,785  477.1 / 1,186
CMAC              675.0 / 631    680.6 / 631    682.3 / 631    674.0 / 631
scaler            522.7 / 552    525.8 / 552    523.3 / 552    522.8 / 552
bank pipelines    375.2 / 837    380.4 / 837    383.6 / 837    374.6 / 837
control           185.9 / 365    146.4 / 311    147.4 / 311    186.1 / 366
==============  =============  =============  =============  =============

Lines of the node table, four nodes together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ==============================  ======  ==========  =========  ===========  ========  =====
group           line                             cells  flip-flops  inverters  clock gates  area um2  share
==============  ==============================  ======  ==========  =========  ===========  ========  =====
item queues     forward item queues              4,015       1,983        594          115     807.5   7.0%
item queues     back item queues                 4,403       1,989        775          123     839.6   7.3%
item queues     link credit returns                 24          12          0            0       4.5   0.0%
item queues     vector input queue                 948         348        347           24     149.6   1.3%
item queues     Gram input queue                   197         160         11            8      50.9   0.4%
item queues     fold queues                        659         448        139           24     147.6   1.3%
item queues     scaled result queues             1,420         872        235           48     308.5   2.7%
item queues     round source command queues        466         132        136            0      67.4   0.6%
CMAC            cmac                            18,618       2,524      4,272          136   2,712.0  23.4%
scaler          scaler multiplier               10,936       1,216      2,143           68   1,568.3  13.6%
scaler          scaler                           3,331         992        880           56     526.3   4.5%
bank pipelines  mac issue registers              1,873         672        427           32     314.5   2.7%
bank pipelines  own issue registers              1,650         668        311           40     299.5   2.6%
bank pipelines  update operands                    799         288        168           16     144.8   1.3%
bank pipelines  multiplier registers               734         576         98           32     183.1   1.6%
bank pipelines  reciprocal registers               815         640         93           32     203.7   1.8%
bank pipelines  entry registers                    203         188          2            8      57.5   0.5%
bank pipelines  factor write registers             183          64         19            4      33.4   0.3%
bank pipelines  banks and bank clock gates       1,241           0        421           16     128.3   1.1%
bank pipelines  output reader                    1,017         252        216            8     149.0   1.3%
control         round source                       624         119        140            0      83.4   0.7%
control         broadcast capture                  310         200         96           12      65.8   0.6%
control         column reads and pivot request     931         400        182           12     167.6   1.4%
control         link credit counters               142          36         22            0      23.0   0.2%
control         fold gaps                          296          96         55            0      45.0   0.4%
control         arrival counters                   562         140         94            0      91.3   0.8%
control         block tables                       726         254        186            0     115.0   1.0%
control         other control                      546         108        118            0      74.6   0.6%
==============  ==============================  ======  ==========  =========  ===========  ========  =====

Groups outside the nodes
~~~~~~~~~~~~~~~~~~~~~~~~

=============  =============  =============================  =====  ==========  =========  ===========  ========  =====
unit           group          line                           cells  flip-flops  inverters  clock gates  area um2  share
=============  =============  =============================  =====  ==========  =========  ===========  ========  =====
head           pivot unit     column scaling                 2,696         299        520           16     383.6   3.3%
head           pivot unit     pivot unit                       836         224        228           12     128.0   1.1%
head           pivot unit     reciprocal square root         2,096         275        419            0     292.0   2.5%
head           sequencer      sequencer                        415          68         89            0      54.4   0.5%
input unit     input unit     beat counting and descriptors    958         258        213           10     143.3   1.2%
input unit     input unit     input stream readies              13           0          0            0       1.7   0.0%
input unit     input unit     node bus registers               367         146         23            8      71.4   0.6%
input unit     input unit     skid buffers                     828         520        272           14     169.8   1.5%
output unit    gather lanes   gather stations                  426         204        198           12      72.3   0.6%
output unit    output unit    block queue                      202          91         37            8      38.6   0.3%
output unit    output unit    estimate port                    139           0        138            0       6.1   0.1%
output unit    output unit    estimate registers               724         276        156           14     119.9   1.0%
output unit    output unit    lane queues                      738         268        286           16     114.5   1.0%
output unit    output unit    output control                   161          36         38            0      22.1   0.2%
control plane  control plane  configuration crossing           151          54         45            0      23.7   0.2%
control plane  control plane  error crossing                    49          21         19            0       8.1   0.1%
control plane  control plane  register file                    195          36         41            0      24.8   0.2%
control plane  control plane  reset synchronizers                6           4          2            0       1.4   0.0%
stations       stations       block information                 47          22         22            2       8.0   0.1%
stations       stations       command and freed flags            6           3          0            0       1.1   0.0%
stations       stations       node input bus                   458         234        208           13      81.0   0.7%
stations       stations       pivot broadcast                   53          50          0            3      15.4   0.1%
stations       stations       pivot request                    245          60         59            3      36.1   0.3%
stations       stations       return path                      125         116          1            6      35.6   0.3%
pass-through   pass-through   pass-through stations          2,116       1,058      1,058            0     356.2   3.1%
scan ports     scan ports     scan outputs                      32           0          0            0       2.3   0.0%
=============  =============  =============================  =====  ==========  =========  ===========  ========  =====

Cell types
~~~~~~~~~~

84 masters among the standard cells.

By count:

========  ======  ========  ========  =======
master     cells  of cells  area um2  of area
========  ======  ========  ========  =======
DFFHQNx1  19,448     27.1%   5,671.0    49.0%
INVx1     15,440     21.5%     675.3     5.8%
FAx1       6,682      9.3%   1,363.9    11.8%
AO32x1     4,545      6.3%     530.1     4.6%
AND2x2     2,523      3.5%     220.7     1.9%
OA332x1    2,393      3.3%     383.8     3.3%
OR2x2      2,374      3.3%     207.7     1.8%
OA222x2    1,845      2.6%     322.8     2.8%
AO21x1     1,608      2.2%     140.7     1.2%
AO332x1    1,061      1.5%     170.2     1.5%
AO222x2    1,012      1.4%     177.1     1.5%
NOR2x1       993      1.4%      86.9     0.8%
ICGx1        951      1.3%     249.6     2.2%
XOR2x2       835      1.2%     133.9     1.2%
OA21x2       771      1.1%      78.7     0.7%
OA211x2      751      1.0%      87.6     0.8%
OAI22x1      721      1.0%     105.1     0.9%
NAND2x1      681      0.9%      59.6     0.5%
XNOR2x2      568      0.8%      91.1     0.8%
INVx2        531      0.7%      31.0     0.3%
========  ======  ========  ========  =======

By area:

========  ======  ========  ========  =======
master     cells  of cells  area um2  of area
========  ======  ========  ========  =======
DFFHQNx1  19,448     27.1%   5,671.0    49.0%
FAx1       6,682      9.3%   1,363.9    11.8%
INVx1     15,440     21.5%     675.3     5.8%
AO32x1     4,545      6.3%     530.1     4.6%
OA332x1    2,393      3.3%     383.8     3.3%
OA222x2    1,845      2.6%     322.8     2.8%
ICGx1        951      1.3%     249.6     2.2%
AND2x2     2,523      3.5%     220.7     1.9%
OR2x2      2,374      3.3%     207.7     1.8%
AO222x2    1,012      1.4%     177.1     1.5%
AO332x1    1,061      1.5%     170.2     1.5%
AO21x1     1,608      2.2%     140.7     1.2%
XOR2x2       835      1.2%     133.9     1.2%
OAI22x1      721      1.0%     105.1     0.9%
XNOR2x2      568      0.8%      91.1     0.8%
OA211x2      751      1.0%      87.6     0.8%
NOR2x1       993      1.4%      86.9     0.8%
OA21x2       771      1.1%      78.7     0.7%
OA22x2       462      0.6%      67.4     0.6%
AO221x1      453      0.6%      66.0     0.6%
========  ======  ========  ========  =======

Area by cell kind, um2
~~~~~~~~~~~~~~~~~~~~~~

Node groups are summed over the four nodes.

===================  ==========  ===========  =========  =======  ==============  ============  ============  =========
unit                 flip-flops  clock gates  inverters  buffers  adders and XOR  AND-OR gates  simple gates  tie cells
===================  ==========  ===========  =========  =======  ==============  ============  ============  =========
node item queues        1,733.4         89.8       98.9      3.4            17.1         358.1          75.0        0.0
node CMAC                 739.0         35.7      199.3      8.1           806.8         709.3         213.8        0.0
node scaler               644.8         32.5      137.2      1.6           544.4         544.5         189.5        0.0
node bank pipelines       976.3         49.3       77.1      3.8            28.7         300.1          78.5        0.0
node control              394.6          6.3       39.2      2.3            46.8         117.3          59.4        0.0
head                      252.9          7.3       56.4      1.4           189.3         268.9          81.8        0.0
input unit                269.5          8.4       22.2      0.3            10.8          54.6          20.5        0.0
output unit               255.2         13.1       37.5      0.4             1.4          47.4          18.5        0.0
control plane              33.7          0.0        4.7      1.2             0.0          13.3           5.2        0.0
stations                  141.4          7.1       12.7      0.0             0.0          14.9           1.1        0.0
pass-through              308.5          0.0       47.7      0.0             0.0           0.0           0.0        0.0
scan ports                  0.0          0.0        0.0      2.3             0.0           0.0           0.0        0.0
total                   5,749.3        249.6      732.7     24.8         1,645.3       2,428.5         743.2        0.1
===================  ==========  ===========  =========  =======  ==============  ============  ============  =========

Inverters on flip-flop outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

9,742 inverters (439.6 um2) take their input straight from a flip-flop output, on 9,739 of the 19,700 flip-flops. The last column counts the inverters that are the only load of that output.

========  =====  ========  =========
inverter  cells  area um2  only load
========  =====  ========  =========
INVx1     9,297     406.7      6,424
INVx2       264      15.4        110
INVx4        59       5.2          0
INVx5        50       5.1          0
INVx6        33       3.8          0
INVx3        32       2.3          1
INVx8         6       0.9          1
INVx11        1       0.2          0
========  =====  ========  =========

By the unit of the flip-flop:

===================  =========
unit                 inverters
===================  =========
node item queues           972
node CMAC                1,552
node scaler              1,266
node bank pipelines      1,760
node control               842
head                       548
input unit                 564
output unit                666
control plane               93
stations                   421
pass-through             1,058
===================  =========

Units in the finished netlist
-----------------------------

The same attribution on the finished netlist, with the change from the synthesized one.

1,508 cells (127.6 um2) reach more than one unit, and 3,248 node cells (280.2 um2) reach more than one group of their node, so these are counted where most of their cone ends.

=============  ======  =======  ==========  =========  ===========  ========  ==========  ======
unit            cells   change  flip-flops  inverters  clock gates  area um2  change um2   share
=============  ======  =======  ==========  =========  ===========  ========  ==========  ======
node 0         15,527   +1,488       3,573      3,304          185   2,639.7      +400.6   18.8%
node 1         16,418   +1,587       4,116      3,350          223   2,890.2      +447.1   20.6%
node 2         16,691   +1,795       4,116      3,413          223   2,904.0      +458.8   20.7%
node 3         15,267   +1,364       3,572      3,122          183   2,622.1      +387.4   18.6%
head            6,377     +334         866      1,357           28     952.6       +94.6    6.8%
input unit      3,352   +1,186         924        527           32     548.7      +162.4    3.9%
output unit     2,964     +574         875        902           50     483.3      +109.8    3.4%
control plane     511     +110         115        108            0      75.8       +17.8    0.5%
stations        1,031      +97         485        302           27     225.9       +48.6    1.6%
pass-through    6,128   +4,012       1,058      2,587            0     715.1      +358.9    5.1%
scan ports         56      +24           0         20            0       3.9        +1.5    0.0%
total          84,322  +12,571      19,700     18,992          951  14,061.3    +2,487.6  100.0%
=============  ======  =======  ==========  =========  ===========  ========  ==========  ======

Node groups, four nodes together:

==============  ======  ======  ==========  ========  ==========  =====
group            cells  change  flip-flops  area um2  change um2  share
==============  ======  ======  ==========  ========  ==========  =====
item queues     13,743  +1,611       5,944   2,971.5      +595.8  21.1%
CMAC            19,841  +1,223       2,524   3,006.5      +294.6  21.4%
scaler          15,069    +802       2,208   2,332.6      +238.0  16.6%
bank pipelines  10,507  +1,992       3,348   1,933.5      +419.6  13.8%
control          4,743    +606       1,353     811.7      +145.9   5.8%
==============  ======  ======  ==========  ========  ==========  =====

Cell types
~~~~~~~~~~

95 masters among the standard cells.

By count:

=======  ======  ========  ========  =======
master    cells  of cells  area um2  of area
=======  ======  ========  ========  =======
SDFHx1   19,448     23.1%   7,088.8    50.4%
INVx1    15,702     18.6%     686.8     4.9%
FAx1      6,682      7.9%   1,363.9     9.7%
AO32x1    4,517      5.4%     526.9     3.7%
BUFx2     2,976      3.5%     217.0     1.5%
AND2x2    2,495      3.0%     218.3     1.6%
INVx2     2,405      2.9%     140.3     1.0%
OA332x1   2,393      2.8%     383.8     2.7%
OR2x2     2,357      2.8%     206.2     1.5%
HB1xp67   2,197      2.6%     128.1     0.9%
OA222x2   1,845      2.2%     322.8     2.3%
AO21x1    1,507      1.8%     131.8     0.9%
AO332x1   1,055      1.3%     169.2     1.2%
AO222x2   1,012      1.2%     177.1     1.3%
NOR2x1      984      1.2%      86.1     0.6%
ICGx1       951      1.1%     249.6     1.8%
HB2xp67     851      1.0%      62.0     0.4%
BUFx6f      832      1.0%     121.3     0.9%
HB3xp67     820      1.0%      71.7     0.5%
OA21x2      771      0.9%      78.7     0.6%
=======  ======  ========  ========  =======

By area:

=======  ======  ========  ========  =======
master    cells  of cells  area um2  of area
=======  ======  ========  ========  =======
SDFHx1   19,448     23.1%   7,088.8    50.4%
FAx1      6,682      7.9%   1,363.9     9.7%
INVx1    15,702     18.6%     686.8     4.9%
AO32x1    4,517      5.4%     526.9     3.7%
OA332x1   2,393      2.8%     383.8     2.7%
OA222x2   1,845      2.2%     322.8     2.3%
ICGx1       951      1.1%     249.6     1.8%
AND2x2    2,495      3.0%     218.3     1.6%
BUFx2     2,976      3.5%     217.0     1.5%
OR2x2     2,357      2.8%     206.2     1.5%
AO222x2   1,012      1.2%     177.1     1.3%
AO332x1   1,055      1.3%     169.2     1.2%
INVx2     2,405      2.9%     140.3     1.0%
AO21x1    1,507      1.8%     131.8     0.9%
HB1xp67   2,197      2.6%     128.1     0.9%
BUFx6f      832      1.0%     121.3     0.9%
XOR2x2      741      0.9%     118.8     0.8%
OAI22x1     721      0.9%     105.1     0.7%
OA211x2     751      0.9%      87.6     0.6%
NOR2x1      984      1.2%      86.1     0.6%
=======  ======  ========  ========  =======

Area by cell kind, um2
~~~~~~~~~~~~~~~~~~~~~~

Node groups are summed over the four nodes.

===================  ==========  ===========  =========  =======  ==============  ============  ============  =========
unit                 flip-flops  clock gates  inverters  buffers  adders and XOR  AND-OR gates  simple gates  tie cells
===================  ==========  ===========  =========  =======  ==============  ============  ============  =========
node item queues        2,166.8         89.8      126.3    137.9            17.1         358.1          75.6        0.0
node CMAC                 923.0         35.7      220.6     93.8           807.7         710.0         215.7        0.0
node scaler               805.7         32.5      149.1     65.0           545.0         544.6         190.7        0.0
node bank pipelines     1,220.4         49.3       88.8    158.0            28.7         300.5          79.6        8.0
node control              493.2          6.3       42.4     46.0            46.8         117.3          59.7        0.0
head                      316.0          7.3       62.7     24.5           189.9         269.0          83.2        0.0
input unit                336.8          8.4       23.9     93.8            10.8          54.6          20.4        0.0
output unit               319.0         13.1       41.1     42.5             1.4          47.4          18.7        0.0
control plane              41.9          0.0        4.8     10.1             0.0          13.3           5.2        0.6
stations                  176.8          7.1       16.0      9.2             0.0          15.7           1.2        0.0
pass-through              385.6          0.0      135.4    194.1             0.0           0.0           0.0        0.0
scan ports                  0.0          0.0        1.1      2.7             0.0           0.0           0.0        0.0
total                   7,185.3        249.6      912.2    877.6         1,647.4       2,430.5         750.0        8.7
===================  ==========  ===========  =========  =======  ==============  ============  ============  =========

Inverters on flip-flop outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

9,624 inverters (444.4 um2) take their input straight from a flip-flop output, on 9,502 of the 19,700 flip-flops. The last column counts the inverters that are the only load of that output.

========  =====  ========  =========
inverter  cells  area um2  only load
========  =====  ========  =========
INVx1     8,496     371.6         63
INVx2       886      51.7         42
INVx3       140      10.2         21
INVx4        42       3.7         10
INVx6        27       3.1          5
INVx5        21       2.1          0
INVx8         8       1.2          2
INVx13        2       0.4          0
INVx11        2       0.4          0
========  =====  ========  =========

By the unit of the flip-flop:

===================  =========
unit                 inverters
===================  =========
node item queues           965
node CMAC                1,579
node scaler              1,271
node bank pipelines      1,731
node control               853
head                       549
input unit                 549
output unit                662
control plane               92
stations                   312
pass-through             1,061
===================  =========

Layout additions
----------------

The finished netlist holds 84,322 standard cells of 14,061.3 um2 against 71,751 of 11,573.6 um2 after synthesis. It holds no fill, tap or decap cells.

=========================  =======  ========
step                         cells  area um2
=========================  =======  ========
after synthesis             71,751  11,573.6
removed by the layout         -359     -34.3
changed master, same name   21,917  +1,458.4
added by the layout        +12,930  +1,063.5
finished                    84,322  14,061.3
=========================  =======  ========

Name prefixes of the added cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Digits are replaced by #, and a name made of another instance name and a number is shown as (instance name)_#.

==================  =====  ========  ====================================================
prefix              cells  area um2  masters
==================  =====  ========  ====================================================
rebuffer#           5,169     397.8  BUFx2 1,309, INVx2 1,279, INVx1 1,019, BUFx3 319
hold#               4,105     299.7  HB1xp67 1,947, HB3xp67 820, HB2xp67 649, HB4xp67 516
clkbuf_#__#\_         951     140.3  BUFx6f 484, BUFx5 190, BUFx8 92, BUFx4f 64
input#                879      61.3  BUFx2 468, HB1xp67 208, HB2xp67 200, BUFx3 2
output#               723      52.9  BUFx2 713, BUFx3 9, BUFx6f 1
clkbuf_leaf_#__#\_    385      49.6  BUFx2 140, BUFx3 91, BUFx12f 60, BUFx6f 42
clkbuf_leaf_#_clk     229      27.3  BUFx3 89, BUFx4 71, BUFx6f 24, BUFx12f 13
(instance name)_#     198       8.7  TIELOx1 190, TIEHIx1 8
clkbuf_#_#__f__#\_    188      15.0  BUFx2 180, BUFx12f 6, BUFx10 1, BUFx3 1
load_slew#             52       4.2  BUFx2 43, BUFx3 5, BUFx6f 2, BUFx12 1
clkbuf_#_#__f_clk      22       3.1  BUFx6f 7, BUFx2 7, BUFx5 2, BUFx3 2
eco_hold_#             17       1.0  HB1xp67 17
clkbuf_leaf_#_hclk      5       1.6  BUFx16f 5
clkbuf_#_#_#_clk        3       0.4  BUFx5 1, BUFx6f 1, BUFx4 1
clkbuf_#_#_#__#\_       2       0.3  BUFx4f 1, BUFx6f 1
clkbuf_#_clk            1       0.3  BUFx12f 1
clkbuf_#_hclk           1       0.2  BUFx12 1
==================  =====  ========  ====================================================

Added cells by class
~~~~~~~~~~~~~~~~~~~~

Cells named ``clkbuf_`` or driving a clock net (one that reaches a clock pin through buffers, inverters or clock gates) form the clock tree. The other classes follow the name prefix and, for hold and tie cells, the master.

==============  ======  ========  ========  ================================================================  ====================================================
class            cells  area um2  of final  prefixes                                                          masters
==============  ======  ========  ========  ================================================================  ====================================================
clock tree       1,787     237.9      1.7%  clkbuf_#__#\_ 951, clkbuf_leaf_#__#\_ 385, clkbuf_leaf_#_clk 229  BUFx6f 559, BUFx2 333, BUFx3 208, BUFx5 201
port buffers     1,602     114.2      0.8%  input# 879, output# 723                                           BUFx2 1,181, HB1xp67 208, HB2xp67 200, BUFx3 11
hold buffers     4,149     302.3      2.1%  hold# 4,105, rebuffer# 27, eco_hold_# 17                          HB1xp67 1,989, HB3xp67 820, HB2xp67 651, HB4xp67 516
repair buffers   5,194     400.4      2.8%  rebuffer# 5,142, load_slew# 52                                    BUFx2 1,352, INVx2 1,279, INVx1 1,019, BUFx3 324
tie cells          198       8.7      0.1%  (instance name)_# 198                                             TIELOx1 190, TIEHIx1 8
total           12,930   1,063.5      7.6%
==============  ======  ========  ========  ================================================================  ====================================================

Added cells by unit
~~~~~~~~~~~~~~~~~~~

Each added cell is counted in the unit of the registers and pins it reaches, as in the unit tables.

===================  ==========  ============  ============  ==============  =========  ========
unit                 clock tree  port buffers  hold buffers  repair buffers  tie cells  area um2
===================  ==========  ============  ============  ==============  =========  ========
node item queues            494             1           238             929          0     163.7
node CMAC                   220             5           270             877          0     120.5
node scaler                 161             0           254             439          0      78.3
node bank pipelines         260             2         1,174             391        184     176.1
node control                259             0           211             145          0      49.0
head                         79             8            52             214          1      31.1
input unit                   85           279           762              66          0      95.6
output unit                  82           139           199             155          0      46.0
control plane                 9            79            17              10         13      10.8
stations                     39             0            24              36          0      10.3
pass-through                 99         1,058           948           1,907          0     278.1
scan ports                    0            31             0              25          0       3.9
===================  ==========  ============  ============  ==============  =========  ========

Hold buffers
~~~~~~~~~~~~

4,149 hold buffers and delay cells (302.3 um2). The first table gives what each one drives itself. The second follows chains of added buffers to the first pin that was there before, and names the driver at the start of the chain.

============================  =====  =====
drives                        cells  share
============================  =====  =====
flip-flop D                   1,610  38.8%
flip-flop SI                    982  23.7%
added buffer                    861  20.8%
SRAM pin                        619  14.9%
logic input                      33   0.8%
flip-flop SI and logic input     22   0.5%
added buffer and logic input     21   0.5%
flip-flop D and flip-flop SI      1   0.0%
============================  =====  =====

========================================  =====  =====  ========  ==============  ===============  ==========
chain ends at                             cells  share  area um2  from flip-flop  from input port  from logic
========================================  =====  =====  ========  ==============  ===============  ==========
flip-flop D                               2,206  53.2%     164.0               5            1,340         861
flip-flop SI                              1,049  25.3%      63.6           1,014               35           0
SRAM pin                                    759  18.3%      64.2              30                0         729
logic input                                  87   2.1%       7.5              56                2          29
flip-flop SI and logic input                 43   1.0%       2.6              43                0           0
SRAM pin and flip-flop D and logic input      3   0.1%       0.2               3                0           0
flip-flop D and flip-flop SI                  2   0.0%       0.1               2                0           0
========================================  =====  =====  ========  ==============  ===============  ==========

Chains that start at an input port, by port:

==============  =====
port            cells
==============  =====
pass_in_data      780
mf_data           256
gram_data         249
scan_in            35
pass_in_tag        32
gram_exponent       8
mf_exponent         8
pass_in_valid       2
gram_last           2
mf_last             2
estimate_ready      1
hresetn             1
ahb_hwdata          1
==============  =====

By the line of the unit tables that the hold buffers serve (top 15):

============  ==============  ==============================  =====
unit          group           line                            cells
============  ==============  ==============================  =====
pass-through  pass-through    pass-through stations             948
nodes         bank pipelines  banks and bank clock gates        842
input unit    input unit      skid buffers                      704
nodes         CMAC            cmac                              270
nodes         bank pipelines  own issue registers               187
nodes         scaler          scaler                            159
nodes         scaler          scaler multiplier                  95
nodes         bank pipelines  mac issue registers                85
output unit   output unit     lane queues                        80
nodes         control         column reads and pivot request     75
output unit   gather lanes    gather stations                    70
nodes         item queues     back item queues                   64
nodes         item queues     forward item queues                62
nodes         item queues     scaled result queues               44
nodes         control         block tables                       42
============  ==============  ==============================  =====

Repair buffers
~~~~~~~~~~~~~~

5,194 repair buffers (400.4 um2) on 2,277 nets. Each buffer is counted on the net of the driver that was there before the layout, found by following added buffers back.

The 20 nets with the most added buffers:

===========================================  ===  ===========  ===================================  =======  ========  =========
driver                                       pin  master       unit, line                           buffers  area um2  endpoints
===========================================  ===  ===========  ===================================  =======  ========  =========
scan_en                                                        port                                     766     107.3     20,649
_078889\_                                    Y    INVx1        node 1, back item queues                  38       3.4        871
u_reset_sync.reset_n_out$_DFF_PN0\_          QN   DFFASRHQNx1  control plane, reset synchronizers        26       2.3        331
_102554\_                                    Y    AND2x2       node 1, vector input queue                22       1.0         67
_078884\_                                    Y    INVx1        output unit, estimate registers           10       0.8        404
_109177\_                                    Y    AND2x2       input unit, skid buffers                   9       0.7        142
_128089\_                                    Y    AND2x2       node 1, back item queues                   9       0.6        116
g_node[0].u_node.u_cmac.a_im[8]$_DFFE_PP\_   QN   SDFHx3       node 0, cmac                               7       0.5         63
_082576\_                                    Y    INVx1        node 3, cmac                               7       0.5         60
_086691\_                                    Y    INVx1        node 1, cmac                               7       0.5        110
g_node[1].u_node.u_cmac.a_re[12]$_DFFE_PP\_  QN   SDFHx2       node 1, cmac                               6       0.5         60
g_node[1].u_node.u_cmac.a_re[14]$_DFFE_PP\_  QN   SDFHx2       node 1, cmac                               6       0.4         61
_109179\_                                    Y    OR2x4        input unit, node bus registers             6       0.7        141
_088315\_                                    Y    INVx2        pass-through, pass-through stations        5       0.3          1
_089999\_                                    Y    INVx2        pass-through, pass-through stations        5       0.3          1
_084614\_                                    Y    INVx1        pass-through, pass-through stations        5       0.3          1
_084896\_                                    Y    INVx1        pass-through, pass-through stations        5       0.3          1
_085264\_                                    Y    INVx1        pass-through, pass-through stations        5       0.3          1
_086563\_                                    Y    INVx1        pass-through, pass-through stations        5       0.3          1
_080460\_                                    Y    INVx1        pass-through, pass-through stations        5       0.3          1
===========================================  ===  ===========  ===================================  =======  ========  =========

By the register behind the net, bits and nodes together (top 15):

============================================  =======
driver                                        buffers
============================================  =======
logic of pass-through, pass-through stations    1,826
port scan_en                                      766
logic of nodes, back item queues                  440
logic of nodes, cmac                              355
logic of nodes, scaler multiplier                 168
g_node[\*].u_node.u_cmac.a_re                     154
logic of nodes, forward item queues               149
g_node[\*].u_node.u_cmac.a_im                     140
logic of nodes, scaled result queues               84
logic of output unit, lane queues                  64
g_node[\*].u_node.u_cmac.result                    48
u_broadcast_station.data_out                       44
g_node[\*].u_node.u_scaler.difference_re           41
logic of head, column scaling                      37
logic of nodes, vector input queue                 37
============================================  =======

Changed and removed cells
~~~~~~~~~~~~~~~~~~~~~~~~~

21,917 cells kept their names and changed master.

======================  ======  ========
change                   cells  area um2
======================  ======  ========
scan swap               19,698  +1,436.0
resized, same function   2,219     +22.4
======================  ======  ========

The 15 most frequent changes:

========  =======  ======  ========
from      to        cells  area um2
========  =======  ======  ========
DFFHQNx1  SDFHx1   19,448  +1,417.8
INVx1     INVx2       920     +13.4
INVx2     INVx1       261      -3.8
DFFHQNx2  SDFHx2      181     +13.2
AO21x1    AO21x2      109      +1.6
XOR2x2    XOR2x1      102      +1.5
XNOR2x2   XNOR2x1      74      +1.1
INVx1     INVx3        70      +2.0
DFFHQNx3  SDFHx3       69      +5.0
INVx2     INVx3        56      +0.8
OR2x2     OR2x4        35      +1.0
AND2x2    AND2x4       34      +2.0
OR3x1     OR3x2        34      +0.5
INVx2     INVx4        29      +0.8
XNOR2x1   XNOR2x2      28      -0.4
========  =======  ======  ========

359 cells of the synthesized netlist are missing from the finished one (34.3 um2), by master (top 10):

======  =====  ========
master  cells  area um2
======  =====  ========
BUFx2     115       8.4
INVx1      52       2.3
BUFx4      42       4.3
BUFx8      25       4.4
INVx4      24       2.1
BUFx3      20       1.7
INVx5      17       1.7
INVx2      16       0.9
INVx3      14       1.0
INVx6      11       1.3
======  =====  ========

Power
-----

Read from build/signoff/full/power/instances.tsv, 214,355 instances, 52.773 mW in total. Cells driving a clock net count with the clock tree, and every cell stands in the unit of the area tables.

Power by class, mW
~~~~~~~~~~~~~~~~~~

==========================  ========  =========  =======  ======  =====
class                       internal  switching  leakage   total  share
==========================  ========  =========  =======  ======  =====
SRAM macros                   17.188      0.275    2.062  19.525  37.0%
clock tree and clock gates     2.594      3.529    0.073   6.196  11.7%
registers                     10.297      1.425    0.517  12.239  23.2%
logic                          3.868     10.476    0.469  14.813  28.1%
fill, tap and decap            0.000      0.000    0.000   0.000   0.0%
==========================  ========  =========  =======  ======  =====

Power by unit and class, mW
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===========  ==========================  =========  ======  ======  ======
unit                 SRAM macros  clock tree and clock gates  registers   logic   total   share
===================  ===========  ==========================  =========  ======  ======  ======
node 0                     4.896                       1.162      2.142   1.946  10.146   19.2%
node 1                     4.876                       1.205      2.323   2.408  10.813   20.5%
node 2                     4.872                       1.255      2.346   2.269  10.742   20.4%
node 3                     4.881                       1.129      2.159   1.921  10.090   19.1%
head                       0.000                       0.291      0.384   0.074   0.750    1.4%
input unit                 0.000                       0.300      0.428   0.048   0.775    1.5%
output unit                0.000                       0.222      0.170   0.056   0.448    0.8%
control plane              0.000                       0.045      0.079   0.004   0.128    0.2%
stations                   0.000                       0.102      0.156   0.024   0.283    0.5%
pass-through               0.000                       0.484      2.052   6.035   8.571   16.2%
scan ports                 0.000                       0.000      0.000   0.028   0.028    0.1%
fill, tap and decap        0.000                       0.000      0.000   0.000   0.000    0.0%
total                     19.525                       6.196     12.239  14.813  52.773  100.0%
===================  ===========  ==========================  =========  ======  ======  ======

==============  ===========  ==========================  =========  =====  ======  =====  ========
group           SRAM macros  clock tree and clock gates  registers  logic   total  share  of nodes
==============  ===========  ==========================  =========  =====  ======  =====  ========
item queues           0.000                       1.336      1.973  1.758   5.067   9.6%     12.1%
CMAC                  0.000                       1.473      4.009  4.977  10.458  19.8%     25.0%
scaler                0.000                       0.470      0.593  0.632   1.694   3.2%      4.1%
bank pipelines       19.525                       0.892      1.378  1.079  22.874  43.3%     54.7%
control               0.000                       0.580      1.018  0.099   1.697   3.2%      4.1%
==============  ===========  ==========================  =========  =====  ======  =====  ========
