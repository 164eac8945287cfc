yosys -import

set top $::env(DESIGN)
set out $::env(OUT)
set seq_lib $::env(SEQ_LIB)
set libs $::env(SYNTH_LIBS)

# cells and macros as black boxes
foreach lib $libs {
    read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}

read_slang --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# units are the top's own instances; everything below them is flattened into them
setattr -mod -set keep_hierarchy 1 $top/c:* %M
flatten
yosys proc

# register arrays are mapped word by word before synth can widen them, so
# each flop keeps the array[word][bit] name that the rtl check reads, and a
# read past an array's last word reads 0 as an undriven net does there,
# not a value that the optimizer picks
memory_map

# the design before undriven nets are tied, for the undriven-net guard
# (flow/undriven.py), which make runs on it as a stage of its own
write_json $out/undriven.json
setundef -undriven -zero

# state machines keep their RTL encoding, since a one-hot recoding gives
# bits of another meaning the names of the RTL's state bits
synth -top $top -noabc -nofsm

# flop names from the nets they drive, for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# flops only from the first flavour, never DFFHQx4 (no scan twin)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASR*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt_clean

# ABC for delay, adders left to it
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc -D $::env(ABC_DELAY) -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean

delete {t:$scopeinfo}
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out/synth_units.rpt stat -top $top {*}$liberty_args

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
setundef -zero
# port buses stay whole, so the netlists keep the RTL's ports
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert
tee -o $out/synth.rpt stat {*}$liberty_args

# reset synchronizer flops stay out of the scan chains
tee -q -o $out/plain_flops.txt select -list t:DFF* a:src=*reset_sync.sv* %i
tee -q -o $out/sync_flops.txt select -list t:DFF* a:src=*sync_cell.sv* %i

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
