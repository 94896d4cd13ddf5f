# every mode at every corner behind the built tree; port budgets then follow the tree's mean arrival
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty $corner]
    }
    read_sdc -mode $mode constraints/$mode.sdc
}
