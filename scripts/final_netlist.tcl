# Verilog netlist of one level from sign-off's final DEF: openroad -no_init -exit with DEF, LEFS and OUTPUT set
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Tap, fill and decap cells have no signal pins and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUTPUT)
