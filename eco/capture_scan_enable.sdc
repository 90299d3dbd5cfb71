# The tester drops scan_en at most 10 ns after the last shift edge and raises it again after the
# capture edge, with the input delays that dfa_capture.sdc gives every input. Freeing it times the
# switch at the SCE pin of every scan flop and at the test enable of every clock gate, against the
# capture edge for setup and against the shift edge for hold.
unset_case_analysis [get_ports scan_en]
