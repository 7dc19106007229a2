# the flow's constraints for revision 2 and the 16 KB derivative: release 1.0's, with the DQ
# capture round trip's parts as path delays
source [file join [file dirname [file normalize [info script]]] nandseq_flow.sdc]
source [file join [file dirname [file normalize [info script]]] dq_capture_flow.sdc]
