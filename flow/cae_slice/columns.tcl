# SRAM COLUMNS
# The macros that a list of name patterns gives, one a pattern and in the order of the list.
proc ::column_macros {patterns} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set column {}
    foreach pattern $patterns {
        set found {}
        foreach inst $macros {
            if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            utl::error FLW 901 "SRAM pattern $pattern matches [llength $found] macros, not one"
        }
        lappend column [lindex $found 0]
    }
    return $column
}
