Opotiki-AMU rebank record
=========================

The architecture drew two tables on the withdrawn 128-bit-wide macro, two macros in each
partition for the data table and two for the group table. The kit's new memory release no
longer has that macro. Both tables now stand on ``fakeram_256x64``, four macros each, at
the latency that they had before. The check bits of the data table were already on a
``fakeram7_256x32`` and did not move. Every macro sits behind its wrapper
(``amu_sram_256x64``, ``amu_sram_256x32``), as Opotiki-AMU plan describes.

Organization
------------

==================  ======  =====================================  ===========================================
table               macros  macro m or d holds                     row
==================  ======  =====================================  ===========================================
partition data      4       value bits 64d+63 to 64d               tag index inside the partition
partition check     1       check byte d at bits 8d+7 to 8d        tag index inside the partition
group table         4       entries 4m to 4m+3, entry 4m+i at      group
                            bits 16i+15 to 16i
==================  ======  =====================================  ===========================================

The data table is 256 rows of 256 value bits and 32 check bits. Each (72,64) SEC-DED word
lies in one data macro and one byte of the check macro, so the four corrections at C3 are
independent and each takes its inputs from two macros. All five macros of a partition are
read and written together, with one enable, one write strobe and one address. The design
is built with ``TAGS_PER_BANK`` of 128, chosen from the first synthesis of the partition
(runs P01 and P02, Partition sizing and TAGS_PER_BANK record), so only rows 0 to 127 hold
tags. The macros keep 256 rows, so 256 remains possible without a change of macro.

The group table is 256 groups of 16 entries of 16 bits. A group's row in all four macros
is read in one access, which gives the expander all 16 entries at once. A ring command for
word w of group g reaches macro w alone, row g, so a word write touches one macro and
leaves the other entries of the group as they were.

Latency
-------

Every macro gives its read data in the cycle after an enabled read, with 218 ps from the
clock in the kit's typical view and a 10% derate on top. The rebank keeps the one-cycle
read of each table.

=================  ===============================  ==================================================
table              read edge                        data captured
=================  ===============================  ==================================================
partition data     C1, the edge after C0            C2 register, one edge later
partition check    C1, with the data macros         C2 register, one edge later
group table        the expander's row read edge R   the expander's row register at R+1
=================  ===============================  ==================================================

The write of a response's value is captured by all five partition macros at C0+6, against
the bound of 7 edges. The five outputs of a partition feed one 256-bit correct and compare
path, so the macros stand on both side edges of the partition and the south edge, with
their pin edges facing the correction logic and the C2 registers next to their pins.

The testbench measures both latencies in its latency run, from the macro models' access
records, with no contention. The figures below are from that run at commit f0822f5, the
worst of six atomics. They rest on the macro models and the RTL, so they count edges and
say nothing of the macro's clock to output, which the kit gives in a typical view only.

=============================  ==========  =======  ========
figure                         bound       planned  measured
=============================  ==========  =======  ========
``hazard_latency_cycles``      at most 4   4        4
``writeback_latency_cycles``   at most 7   6        6
=============================  ==========  =======  ========

The hazard figure is counted from the edge that captures the header to the edge before the
way macro's write. The write-back figure is counted from E+3, the edge at which the
response is assumed to reach C0, to the edge at which all five macros of the partition
capture the write, for the first two arrivals of each atomic.

Removal of the withdrawn shape
------------------------------

The build never reads the installed kit directly. It copies the ASAP7 platform into its own
run-time folder under ``build/`` and deletes from that copy every macro view whose name is
not on the allow list (``fakeram_256x64``, ``fakeram7_256x34``, ``fakeram7_256x32``). A
netlist or script that names the withdrawn shape therefore cannot link or load.

``make check-withdrawn`` then reads every netlist, DEF and LEF that the build wrote for
both levels, and every file of the repository. It fails on any instance or name of a macro
outside the allow list, on any name of the withdrawn shape, and when no netlist exists to
check. CI also feeds it a netlist made at run time from the installed platform's macro
list, which holds macros outside the allow list and must be rejected. The check builds the
withdrawn shape's name from pieces at run time, so that no file of the repository holds it.
