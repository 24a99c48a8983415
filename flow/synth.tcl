# Yosys synthesis of one level, run as: yosys -c flow/synth.tcl
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
set period_ps 8000

# The clock gate is instantiated in its wrapper, so sg13g2_slgcp_1 stays usable.
# Delay cells are kept for hold repair in placement.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Cells and macros
read_liberty -lib -overwrite $slow_lib
read_liberty -lib $sram_lib

# At the top the tile is a black box with the ports of its RTL. Its own
# definition must stay out of the second read, or slang elaborates it again.
set files $::env(FILES)
if {$level eq "tcd_top"} {
    read_slang -D SYNTHESIS --top tcd_tile {*}$::env(TILE_FILES)
    blackbox tcd_tile
    set files [lmap file $files {
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {[regexp -line {^\s*module\s+tcd_tile\M} $text]} continue
        set file
    }]
}

read_slang -D SYNTHESIS --keep-hierarchy --top $level {*}$files
hierarchy -check -top $level

# Register merging ignores the keep attribute, so registers that the RTL keeps
# (the loop's duplicated decision register) wait in a submodule of their own
# until mapping is done.
set kept [tee -q -s result.string select -list a:keep w:* %i %ci1 t:\$*dff* %i]
set kept_modules [lsort -unique [lmap path [split [string trim $kept] \n] { lindex [split $path /] 0 }]]
set count 0
foreach module $kept_modules {
    yosys cd $module
    yosys select -set kept_registers a:keep w:* %i %ci1 t:\$*dff* %i
    submod -name kept_registers_$count @kept_registers
    yosys cd ..
    setattr -mod -set keep_hierarchy 1 kept_registers_$count
    incr count
}

synth -top $level

# Assertions stay in simulation
chformal -remove
delete t:\$print
opt_clean -purge

# Registers keep their RTL names, which the equivalence proofs match on.
splitnets
yosys rename -wire t:\$_*DFF*

# Mapping
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
abc -liberty $slow_lib {*}$dont_use_args -D $period_ps \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Area by unit, before the hierarchy is flattened
tee -o $out/check.txt check
tee -o $out/stat.txt stat -liberty $slow_lib -liberty $sram_lib -top $level
tee -q -o $out/stat.json stat -json -liberty $slow_lib -liberty $sram_lib -top $level
tee -q -o $out/units.txt ls
if {$count} {
    tee -o $out/kept.txt select -list kept_registers_* %m
    setattr -mod -unset keep_hierarchy kept_registers_*
}

flatten
setattr -unset keep w:*
opt_clean -purge
autoname

# Ports that share a net get a buffer each, so that every port has its own net
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -o $out/stat_flat.txt stat -liberty $slow_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$level.v
