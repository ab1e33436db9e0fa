# registers whose next state the sign-off's equivalence check leaves undecided against the netlist
# synthesised from the patched RTL, which builds the free-list signature's XOR trees otherwise
u_freelist.signature[0]$_SDFF_PP0_
u_freelist.signature[1]$_SDFF_PP0_
u_freelist.signature[2]$_SDFF_PP0_
u_freelist.signature[3]$_SDFF_PP0_
u_freelist.signature[4]$_SDFF_PP0_
u_freelist.signature[5]$_SDFF_PP0_
u_freelist.signature[6]$_SDFF_PP0_
u_error.err_report[2]$_SDFF_PP0_
