# Trial synthesis of the control units in ASAP7 RVT at SS, for cell counts
yosys -import

set rtl $::env(RTL_DIR)
set lib $::env(LIB_DIR)
set top $::env(TOP)
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

read_liberty -lib $lib/SEQ.lib
read_slang --top $top $rtl/$top.v $rtl/ldc_event_counter.v $rtl/ldc_clock_gate.v $rtl/ldc_reset_sync.v

synth -top $top -flatten
dfflibmap -liberty $lib/SEQ.lib {*}$dont_use
abc -liberty $lib/SIMPLE.lib -liberty $lib/AO.lib -liberty $lib/OA.lib -liberty $lib/INVBUF.lib -liberty $lib/SEQ.lib {*}$dont_use
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

tee -o $::env(REPORT) stat -liberty $lib/SEQ.lib -liberty $lib/SIMPLE.lib -liberty $lib/AO.lib -liberty $lib/OA.lib -liberty $lib/INVBUF.lib
