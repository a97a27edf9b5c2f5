source constraints/rae_slice_func.sdc

# MODE
# The flow leaves the scan enable free, so that repair also sees the scan paths, which shift
# mode times at the same ports.
unset_case_analysis [get_ports scan_en]
