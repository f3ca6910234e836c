yosys -import
source flow/kit.tcl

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

set blackboxes {}
foreach name $::env(BLACKBOXES) {
    lappend blackboxes --blackboxed-module $name
}

read_slang --threads 4 --top $design {*}$blackboxes {*}$files
hierarchy -check -top $design

# generic synthesis
synth -top $design -flatten -noabc
opt -purge
yosys rename -wire

# flops to the slow corner
dfflibmap -liberty $cell_lib(slow) {*}[concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
opt
setundef -zero

# delay-oriented mapping, with sizing by the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -D 10000 -constr $out/abc.constr \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c" \
    -liberty $cell_lib(slow) {*}[concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# netlist clean-up for OpenROAD
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -o $out/synth.rpt stat -liberty $cell_lib(slow) {*}[concat {*}[lmap lib [sram_libs slow] { list -liberty $lib }]]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
