yosys -import
source [file join [file dirname [info script]] .. flow kit.tcl]

set design $::env(DESIGN)
set out $::env(OUT)

foreach lib [concat $cell_lib(slow) [sram_libs slow]] {
    read_liberty -lib $lib
}

# sources, in list order, each once
set files {}
foreach list $::env(FILELISTS) {
    set handle [open $list]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && $line ni $files} {
            lappend files $line
        }
    }
    close $handle
}
foreach name $::env(FILES) {
    if {$name ni $files} {
        lappend files $name
    }
}

read_slang --threads 2 --top $design {*}$files
hierarchy -check -top $design
yosys proc

# register names, which are lost when the flops are split into bits
tee -q -o $out/$design.registers select -list t:\$*dff t:\$*dffe t:\$dffsr* t:\$sdffce

# one bit a gate, flops kept with their clock and async reset
flatten
opt_expr
opt_dff -nodffe -nosdff
memory_map
opt_clean
techmap
opt_clean
write_json $out/$design.json
