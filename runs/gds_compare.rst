GDS of runs route 10 and route 11 compared
==========================================

The GDS files of run route 10 (``10_final.gds`` of that build) and run route 11 (the clean-clone build)
are both 66,069,508 bytes long and differ in 1,122 bytes. The route 11 record left those bytes
unexamined. They were compared with ``flow/gds_compare.py``::

   $PYTHON_EXE flow/gds_compare.py ROUTE10/pnr/10_final.gds ROUTE11/pnr/10_final.gds

The script reads both files with KLayout and XORs every layer and datatype that either file holds, all
cells flattened into the top cell ``sheema_rst``, and compares the text labels of each layer by string
and position. It also reads the stream records: the library header (``BGNLIB``, ``LIBNAME``,
``UNITS``), the time stamps and names of every structure (``BGNSTR``, ``STRNAME``) in file order, and
every other record. It took 3 minutes.

Result
------

================================  ==============================================================
item                              result
================================  ==============================================================
layers and datatypes compared     38 (every one in either file)
layers with a non-empty XOR       none: XOR area 0 and no shape on every layer
text labels                       equal on every layer (pin labels on 1/251, 3/251, 19/251,
                                  20/251, 40/2, 50/2 and 70/2)
shapes on each side               equal on every layer, for example M1 (19/0) 945,712,
                                  M4 (40/0) 301,494, M7 (70/0) 6,003
structures                        186 in each, same names in the same order
library name and units            equal (``LIB``, database unit 0.00025 um)
``BGNLIB`` time stamps            route 10 2026-12-25 22:52:52, route 11 23:55:57
``BGNSTR`` time stamps            differ in all 186 structures, the same two times
all other records                 7,779,681 in each, none differs
================================  ==============================================================

Each time stamp record holds a modification and an access time of six 16-bit values; hour, minute and
second differ, one byte each, in both times: 6 bytes in each of the 187 records (the library and the
186 structures), 1,122 bytes in all.

The per-layer table of the run:

::

     layer   shapes_A   shapes_B xor_shapes    xor_um2  texts_A  texts_B texts_xor
      1/0       162231     162231          0     0.0000        0        0         0
      1/251          0          0          0     0.0000   154280   154280         0
      2/0      1622310    1622310          0     0.0000        0        0         0
      3/251          0          0          0     0.0000   154280   154280         0
      7/0      2014339    2014339          0     0.0000        0        0         0
     10/0       628606     628606          0     0.0000        0        0         0
     11/0       332584     332584          0     0.0000        0        0         0
     12/0       162231     162231          0     0.0000        0        0         0
     13/0       162231     162231          0     0.0000        0        0         0
     16/0       738254     738254          0     0.0000        0        0         0
     17/0      2185439    2185439          0     0.0000        0        0         0
     18/0      5331430    5331430          0     0.0000        0        0         0
     19/0       945712     945712          0     0.0000        0        0         0
     19/251          0          0          0     0.0000   450475   450475         0
     20/0       717295     717295          0     0.0000        0        0         0
     20/251          0          0          0     0.0000    18546    18546         0
     21/0      3246960    3246960          0     0.0000        0        0         0
     25/0       404919     404919          0     0.0000        0        0         0
     30/0       704621     704621          0     0.0000        0        0         0
     35/0       173502     173502          0     0.0000        0        0         0
     40/0       301494     301494          0     0.0000        0        0         0
     40/2            0          0          0     0.0000        2        2         0
     40/251          2          2          0     0.0000        0        0         0
     45/0       164512     164512          0     0.0000        0        0         0
     50/0       153631     153631          0     0.0000        0        0         0
     50/2            0          0          0     0.0000      411      411         0
     50/251        411        411          0     0.0000        0        0         0
     55/0        39383      39383          0     0.0000        0        0         0
     60/0        44113      44113          0     0.0000        0        0         0
     65/0       111916     111916          0     0.0000        0        0         0
     70/0         6003       6003          0     0.0000        0        0         0
     70/2            0          0          0     0.0000        2        2         0
     70/251        155        155          0     0.0000        0        0         0
     88/0      2206208    2206208          0     0.0000        0        0         0
     97/0         9192       9192          0     0.0000        0        0         0
     98/0        95396      95396          0     0.0000        0        0         0
    100/0       162230     162230          0     0.0000        0        0         0
    235/0            1          1          0     0.0000        0        0         0

Conclusion
----------

The two layouts are identical: same geometry on every layer, same labels, same cells in the same
order, same header. The 1,122 bytes are the time stamps that the GDS writer puts into the library
header and into each structure, written an hour apart. Run route 11 reproduced run route 10's layout
exactly, as its DEF (equal line for line) had already shown.
