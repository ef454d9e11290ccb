Hand-off listing
================

After S18 and S20 (P4 and T21)
------------------------------

``make handoff`` at commit c2e0487 in the main build folder, after the partition's run S18 and
the top's run S20, both SIGNOFF PASS, wrote 26 files and the manifest below in 53 seconds. The
partition's files come from P4, whose GDS is byte for byte the one that S18 and S19 judged.
P4 was rebuilt at 7370242 after S18, so the manifest marks S18's folder as older than the
routed layout and takes the partition's parasitics from the layout's own extraction. The
stand-alone shift constraints of both levels now hold ``scan_en`` and ``test_mode`` as inputs
with their port delays, and the top's also the ``set_max_delay`` of 10000 ps from ``scan_en``
to ``clk_ring``. No release is declared at this commit (``release.rst``).

::

    # amu: sign-off run build/signoff/amu, SIGNOFF PASS
    # amu_collect: sign-off run build/signoff/amu_collect, SIGNOFF PASS, older than the routed layout
    # path, size in bytes, source
    amu/amu.gds	220104474	routed layout build/amu/flow/results/asap7/amu/base/6_final.gds
    amu/amu.lef	370572	views step build/amu/views/amu.lef
    amu/amu.v	10173044	routed layout build/amu/flow/results/asap7/amu/base/6_final.v
    amu/amu_fast.lib	5994978	views step build/amu/views/amu_fast.lib
    amu/amu_fast.spef	146679469	build/signoff/amu/parasitics/FF.spef, sign-off run build/signoff/amu, SIGNOFF PASS
    amu/amu_func.sdc	1087963	written by scripts/handoff/write_sdc.tcl from constraints/amu_func.sdc constraints/func_scan_off.sdc on build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_pg.v	33894442	written by scripts/handoff/write_netlist.tcl from build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_pin_order.txt	125457	written by scripts/pin_order.py from build/amu/flow/results/asap7/amu/base/6_final.def
    amu/amu_shift.sdc	1090055	written by scripts/handoff/write_sdc.tcl from constraints/amu_shift.sdc on build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_slow.lib	5907246	views step build/amu/views/amu_slow.lib
    amu/amu_slow.spef	146679469	build/signoff/amu/parasitics/SS.spef, sign-off run build/signoff/amu, SIGNOFF PASS
    amu/amu_typical.lib	5999272	views step build/amu/views/amu_typical.lib
    amu/amu_typical.spef	146679469	build/signoff/amu/parasitics/TT.spef, sign-off run build/signoff/amu, SIGNOFF PASS
    amu_collect/amu_collect.gds	74961710	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.gds
    amu_collect/amu_collect.lef	101173	views step build/amu_collect/views/amu_collect.lef
    amu_collect/amu_collect.v	7399501	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.v
    amu_collect/amu_collect_fast.lib	1532524	views step build/amu_collect/views/amu_collect_fast.lib
    amu_collect/amu_collect_fast.spef	73444687	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.spef
    amu_collect/amu_collect_func.sdc	272058	written by scripts/handoff/write_sdc.tcl from constraints/amu_collect_func.sdc constraints/func_scan_off.sdc on build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_pg.v	13694033	written by scripts/handoff/write_netlist.tcl from build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_pin_order.txt	34511	written by scripts/pin_order.py from build/amu_collect/flow/results/asap7/amu_collect/base/6_final.def
    amu_collect/amu_collect_shift.sdc	272591	written by scripts/handoff/write_sdc.tcl from constraints/amu_collect_shift.sdc on build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_slow.lib	1531963	views step build/amu_collect/views/amu_collect_slow.lib
    amu_collect/amu_collect_slow.spef	73444687	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.spef
    amu_collect/amu_collect_typical.lib	1560036	views step build/amu_collect/views/amu_collect_typical.lib
    amu_collect/amu_collect_typical.spef	73444687	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.spef

Release 1.1 (after S16 and S17)
-------------------------------

Release 1.1 is the hand-off that ``make signoff`` wrote in its build folder in a fresh clone of
db24394, after the whole runs S16 (partition, P4) and S17 (top, T20), both SIGNOFF PASS
(``release.rst``). It holds 26 files and the manifest below; the path of the clone's build folder
is shortened to ``build/``. Against release 1.0's listing (after S11 and S12, P4 and T19, at
7f2db46), the partition's files have the same sizes, the pin orders of both levels are byte for
byte the same, and the top's GDS, netlists, timing views, parasitics and constraints differ, as
its layout does.

::

    # amu: sign-off run build/signoff/amu, SIGNOFF PASS
    # amu_collect: sign-off run build/signoff/amu_collect, SIGNOFF PASS
    # path, size in bytes, source
    amu/amu.gds	219749486	routed layout build/amu/flow/results/asap7/amu/base/6_final.gds
    amu/amu.lef	370561	views step build/amu/views/amu.lef
    amu/amu.v	9909869	routed layout build/amu/flow/results/asap7/amu/base/6_final.v
    amu/amu_fast.lib	5980226	views step build/amu/views/amu_fast.lib
    amu/amu_fast.spef	147338732	build/signoff/amu/parasitics/FF.spef, sign-off run build/signoff/amu, SIGNOFF PASS
    amu/amu_func.sdc	1001275	written by scripts/handoff/write_sdc.tcl from constraints/amu_func.sdc constraints/func_scan_off.sdc on build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_pg.v	33520272	written by scripts/handoff/write_netlist.tcl from build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_pin_order.txt	125457	written by scripts/pin_order.py from build/amu/flow/results/asap7/amu/base/6_final.def
    amu/amu_shift.sdc	1002694	written by scripts/handoff/write_sdc.tcl from constraints/amu_shift.sdc on build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_slow.lib	5915409	views step build/amu/views/amu_slow.lib
    amu/amu_slow.spef	147338732	build/signoff/amu/parasitics/SS.spef, sign-off run build/signoff/amu, SIGNOFF PASS
    amu/amu_typical.lib	5996954	views step build/amu/views/amu_typical.lib
    amu/amu_typical.spef	147338732	build/signoff/amu/parasitics/TT.spef, sign-off run build/signoff/amu, SIGNOFF PASS
    amu_collect/amu_collect.gds	74961710	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.gds
    amu_collect/amu_collect.lef	101173	views step build/amu_collect/views/amu_collect.lef
    amu_collect/amu_collect.v	7399501	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.v
    amu_collect/amu_collect_fast.lib	1532524	views step build/amu_collect/views/amu_collect_fast.lib
    amu_collect/amu_collect_fast.spef	99082961	build/signoff/amu_collect/parasitics/FF.spef, sign-off run build/signoff/amu_collect, SIGNOFF PASS
    amu_collect/amu_collect_func.sdc	252282	written by scripts/handoff/write_sdc.tcl from constraints/amu_collect_func.sdc constraints/func_scan_off.sdc on build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_pg.v	13694033	written by scripts/handoff/write_netlist.tcl from build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_pin_order.txt	34511	written by scripts/pin_order.py from build/amu_collect/flow/results/asap7/amu_collect/base/6_final.def
    amu_collect/amu_collect_shift.sdc	252311	written by scripts/handoff/write_sdc.tcl from constraints/amu_collect_shift.sdc on build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_slow.lib	1531963	views step build/amu_collect/views/amu_collect_slow.lib
    amu_collect/amu_collect_slow.spef	99082961	build/signoff/amu_collect/parasitics/SS.spef, sign-off run build/signoff/amu_collect, SIGNOFF PASS
    amu_collect/amu_collect_typical.lib	1560036	views step build/amu_collect/views/amu_collect_typical.lib
    amu_collect/amu_collect_typical.spef	99082961	build/signoff/amu_collect/parasitics/TT.spef, sign-off run build/signoff/amu_collect, SIGNOFF PASS

Release 1.0 (after S11 and S12)
-------------------------------

``make handoff THREADS=4`` at commit 7f2db46, after the whole runs S11 (partition, P4) and S12
(top, T19), on the build folder that those runs judged. That folder had been built with the
build variable set to its full path, so the target was given the same path, every layout step
was found current by its key, and the manifest names files by that path; below, the path is
shortened to ``build/``. The target wrote 26 files and the manifest below in 75 seconds. The top
is SIGNOFF OPEN on its drop row, so this is not a signed-off hand-off.

The release run (``release.rst``, ``make signoff`` from a fresh clone of dc8ac01 with an empty
build folder) wrote the same 26 files and manifest after its runs S13 and S14: the manifest's
sizes and sources equal those below, 20 files are byte for byte the same, and the six SPEF files
differ only in their date line. That hand-off is release 1.0's.

::

    # amu: sign-off run build/signoff/amu, SIGNOFF OPEN
    # amu_collect: sign-off run build/signoff/amu_collect, SIGNOFF PASS
    # path, size in bytes, source
    amu/amu.gds	219877726	routed layout build/amu/flow/results/asap7/amu/base/6_final.gds
    amu/amu.lef	370561	views step build/amu/views/amu.lef
    amu/amu.v	9898877	routed layout build/amu/flow/results/asap7/amu/base/6_final.v
    amu/amu_fast.lib	5975894	views step build/amu/views/amu_fast.lib
    amu/amu_fast.spef	147585201	build/signoff/amu/parasitics/FF.spef, sign-off run build/signoff/amu, SIGNOFF OPEN
    amu/amu_func.sdc	1048651	written by scripts/handoff/write_sdc.tcl from constraints/amu_func.sdc constraints/func_scan_off.sdc on build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_pg.v	33532142	written by scripts/handoff/write_netlist.tcl from build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_pin_order.txt	125457	written by scripts/pin_order.py from build/amu/flow/results/asap7/amu/base/6_final.def
    amu/amu_shift.sdc	1050026	written by scripts/handoff/write_sdc.tcl from constraints/amu_shift.sdc on build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_slow.lib	5919911	views step build/amu/views/amu_slow.lib
    amu/amu_slow.spef	147585201	build/signoff/amu/parasitics/SS.spef, sign-off run build/signoff/amu, SIGNOFF OPEN
    amu/amu_typical.lib	5991778	views step build/amu/views/amu_typical.lib
    amu/amu_typical.spef	147585201	build/signoff/amu/parasitics/TT.spef, sign-off run build/signoff/amu, SIGNOFF OPEN
    amu_collect/amu_collect.gds	74961710	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.gds
    amu_collect/amu_collect.lef	101173	views step build/amu_collect/views/amu_collect.lef
    amu_collect/amu_collect.v	7399501	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.v
    amu_collect/amu_collect_fast.lib	1532524	views step build/amu_collect/views/amu_collect_fast.lib
    amu_collect/amu_collect_fast.spef	99082961	build/signoff/amu_collect/parasitics/FF.spef, sign-off run build/signoff/amu_collect, SIGNOFF PASS
    amu_collect/amu_collect_func.sdc	252282	written by scripts/handoff/write_sdc.tcl from constraints/amu_collect_func.sdc constraints/func_scan_off.sdc on build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_pg.v	13694033	written by scripts/handoff/write_netlist.tcl from build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_pin_order.txt	34511	written by scripts/pin_order.py from build/amu_collect/flow/results/asap7/amu_collect/base/6_final.def
    amu_collect/amu_collect_shift.sdc	252311	written by scripts/handoff/write_sdc.tcl from constraints/amu_collect_shift.sdc on build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_slow.lib	1531963	views step build/amu_collect/views/amu_collect_slow.lib
    amu_collect/amu_collect_slow.spef	99082961	build/signoff/amu_collect/parasitics/SS.spef, sign-off run build/signoff/amu_collect, SIGNOFF PASS
    amu_collect/amu_collect_typical.lib	1560036	views step build/amu_collect/views/amu_collect_typical.lib
    amu_collect/amu_collect_typical.spef	99082961	build/signoff/amu_collect/parasitics/TT.spef, sign-off run build/signoff/amu_collect, SIGNOFF PASS
