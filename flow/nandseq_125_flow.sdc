# the flow's constraints for the 125 MHz speed grade: the core clock at 8.0 ns with 0.24 ns of
# setup uncertainty, everything else as at 115 MHz
set nsq_core_period 8.0
set nsq_core_uncertainty 0.24
source [file join [file dirname [file normalize [info script]]] nandseq_flow.sdc]

# the DQ capture round trip's floors for hold at 8.695 ns, lower than revision 2's to keep setup
# in mode 3 at 8.0 ns
set dq_capture_re_min 0.50
set dq_capture_dq_min 0.25
source [file join [file dirname [file normalize [info script]]] dq_capture_flow.sdc]
