[[macro]]
name = "amu_collect"
