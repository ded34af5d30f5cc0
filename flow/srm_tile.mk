# SYNTHESIS
SYNTH_PERIOD = 1066.7
SYNTH_VT = LVT RVT SLVT
SYNTH_MACROS = fakeram_256x64 fakeregfile_64x64
SYNTH_BLACKBOXES =
SYNTH_KEEP_MODULES = srm_sequencer srm_fetcher srm_bank srm_merger
SYNTH_ADDERS = kogge-stone

# CELLS KEPT OUT OF MAPPING AND REPAIR
# DFFHQx4 has no scan twin, so flops map to DFFHQN and the scan stage swaps them
# for SDFH. No scan flop has an asynchronous reset or a low-active clock.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL*
