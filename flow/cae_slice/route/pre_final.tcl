# EXTRACTION
# The stacked SRAMs leave the router a short at one hemmed-in pin, and the stock report's extraction stops at
# any short, which would leave the slice without parasitics. FINAL_EXTRACT_ARGS, from the tool settings, has
# it keep its result despite such faults. The router's checker and sign-off still count the short.
if {[info exists ::env(FINAL_EXTRACT_ARGS)] && [info commands ::final_extract_parasitics] eq ""} {
    rename extract_parasitics ::final_extract_parasitics
    proc ::extract_parasitics {args} {
        ::final_extract_parasitics {*}$args {*}$::env(FINAL_EXTRACT_ARGS)
    }
}
