Hand-off listing
================

``make handoff THREADS=4`` at commit c9e95c8, after the whole runs S9 (partition, P3) and S10
(top, T15g) on the build that CI does not keep. Every layout step was found current by its key
(both GDS files kept their checksums), and the target wrote 26 files and the manifest below
(``build/handoff/MANIFEST.txt``, as written). The top is SIGNOFF OPEN on its drop row, so this
is not a release hand-off.

::

    # amu: sign-off run build/signoff/amu, SIGNOFF OPEN
    # amu_collect: sign-off run build/signoff/amu_collect, SIGNOFF PASS
    # path, size in bytes, source
    amu/amu.gds	220438638	routed layout build/amu/flow/results/asap7/amu/base/6_final.gds
    amu/amu.lef	370577	views step build/amu/views/amu.lef
    amu/amu.v	9926307	routed layout build/amu/flow/results/asap7/amu/base/6_final.v
    amu/amu_fast.lib	6000904	views step build/amu/views/amu_fast.lib
    amu/amu_fast.spef	149463899	build/signoff/amu/parasitics/FF.spef, sign-off run build/signoff/amu, SIGNOFF OPEN
    amu/amu_func.sdc	1083835	written by scripts/handoff/write_sdc.tcl from constraints/amu_func.sdc constraints/func_scan_off.sdc on build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_pg.v	33567458	written by scripts/handoff/write_netlist.tcl from build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_pin_order.txt	125457	written by scripts/pin_order.py from build/amu/flow/results/asap7/amu/base/6_final.def
    amu/amu_shift.sdc	1085174	written by scripts/handoff/write_sdc.tcl from constraints/amu_shift.sdc on build/amu/flow/results/asap7/amu/base/6_final.odb
    amu/amu_slow.lib	5914101	views step build/amu/views/amu_slow.lib
    amu/amu_slow.spef	149463899	build/signoff/amu/parasitics/SS.spef, sign-off run build/signoff/amu, SIGNOFF OPEN
    amu/amu_typical.lib	5991713	views step build/amu/views/amu_typical.lib
    amu/amu_typical.spef	149463899	build/signoff/amu/parasitics/TT.spef, sign-off run build/signoff/amu, SIGNOFF OPEN
    amu_collect/amu_collect.gds	74909060	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.gds
    amu_collect/amu_collect.lef	101173	views step build/amu_collect/views/amu_collect.lef
    amu_collect/amu_collect.v	7414698	routed layout build/amu_collect/flow/results/asap7/amu_collect/base/6_final.v
    amu_collect/amu_collect_fast.lib	1526353	views step build/amu_collect/views/amu_collect_fast.lib
    amu_collect/amu_collect_fast.spef	99040797	build/signoff/amu_collect/parasitics/FF.spef, sign-off run build/signoff/amu_collect, SIGNOFF PASS
    amu_collect/amu_collect_func.sdc	272058	written by scripts/handoff/write_sdc.tcl from constraints/amu_collect_func.sdc constraints/func_scan_off.sdc on build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_pg.v	13716272	written by scripts/handoff/write_netlist.tcl from build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_pin_order.txt	34511	written by scripts/pin_order.py from build/amu_collect/flow/results/asap7/amu_collect/base/6_final.def
    amu_collect/amu_collect_shift.sdc	272023	written by scripts/handoff/write_sdc.tcl from constraints/amu_collect_shift.sdc on build/amu_collect/flow/results/asap7/amu_collect/base/6_final.odb
    amu_collect/amu_collect_slow.lib	1525692	views step build/amu_collect/views/amu_collect_slow.lib
    amu_collect/amu_collect_slow.spef	99040797	build/signoff/amu_collect/parasitics/SS.spef, sign-off run build/signoff/amu_collect, SIGNOFF PASS
    amu_collect/amu_collect_typical.lib	1555336	views step build/amu_collect/views/amu_collect_typical.lib
    amu_collect/amu_collect_typical.spef	99040797	build/signoff/amu_collect/parasitics/TT.spef, sign-off run build/signoff/amu_collect, SIGNOFF PASS
