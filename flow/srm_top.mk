# SYNTHESIS
SYNTH_PERIOD = 1066.7
SYNTH_VT = LVT RVT SLVT
SYNTH_MACROS = fakeram_256x64 fakeregfile_64x64
SYNTH_BLACKBOXES = srm_tile
SYNTH_KEEP_MODULES = srm_dispatcher srm_refill srm_xbar srm_collector srm_ring srm_reset_sync
SYNTH_ADDERS = kogge-stone

# CELLS KEPT OUT OF MAPPING AND REPAIR
# DFFHQx4 has no scan twin, so flops map to DFFHQN and the scan stage swaps them
# for SDFH. No scan flop has an asynchronous reset or a low-active clock.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL*
