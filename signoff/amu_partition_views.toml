[[macro]]
name = "amu_collect"
lef = "build/amu_collect/views/amu_collect.lef"
gds = "build/amu_collect/flow/results/asap7/amu_collect/base/6_final.gds"
lib = { slow = "build/amu_collect/views/amu_collect_slow.lib", typical = "build/amu_collect/views/amu_collect_typical.lib", fast = "build/amu_collect/views/amu_collect_fast.lib" }
# The partition's own whole sign-off run, which the levels check reads for its verdict on the same GDS and RTL
report = "build/signoff/amu_collect/report.json"
