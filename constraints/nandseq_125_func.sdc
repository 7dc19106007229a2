# the 125 MHz speed grade in func mode: the core clock at 8.0 ns with 0.24 ns of setup uncertainty,
# everything else as at 115 MHz
set nsq_core_period 8.0
set nsq_core_uncertainty 0.24
source [file join [file dirname [file normalize [info script]]] nandseq_func.sdc]
