# the grade's functional constraints with the core clock cut to 7.3 ns, which the 512x32 reads miss
set ::clock_tree_built 1
set nsq_core_period 7.3
set nsq_core_uncertainty 0.24
source [file join [file dirname [file normalize [info script]]] .. .. constraints nandseq_func.sdc]
set_propagated_clock [all_clocks]
