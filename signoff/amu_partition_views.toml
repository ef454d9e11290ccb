[[macro]]
name = "amu_collect"
lef = "build/amu_collect/views/amu_collect.lef"
gds = "build/amu_collect/flow/results/asap7/amu_collect/base/6_final.gds"
lib = { slow = "build/amu_collect/views/amu_collect_slow.lib", typical = "build/amu_collect/views/amu_collect_typical.lib", fast = "build/amu_collect/views/amu_collect_fast.lib" }
