include = ["signoff/srm_top.limits.toml", "signoff/srm_top.bumps.toml", "signoff/srm_top.common.toml"]
name = "srm_top-eco"
design = "build/eco/design.json"

[files]
synth = "build/srm_top_eco/1_synth.v"
odb = "build/srm_top_eco/10_final.odb"
gds = "build/srm_top_eco/srm_top.gds"

# RELEASED LAYOUT
[frozen]
start = "build/srm_top/10_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The removed cells are those that the ECO stage lists in build/srm_top_eco/11_summary.json.
except = ["u_collector/g_lane*.u_lane.u_order.*",
  "u_collector/_20081_", "u_collector/_20525_", "u_collector/_20967_", "u_collector/_21390_", "u_collector/_31275_",
  "u_collector/_31276_", "u_collector/_31287_", "u_collector/_31395_", "u_collector/_31397_", "u_collector/_31398_",
  "u_collector/_31399_", "u_collector/_31400_", "u_collector/_31425_", "u_collector/_31567_", "u_collector/_31568_",
  "u_collector/_31569_", "u_collector/_31570_", "u_collector/_31571_", "u_collector/_31592_", "u_collector/_31621_",
  "u_collector/_31622_", "u_collector/_31639_", "u_collector/_31640_", "u_collector/_31733_", "u_collector/_31734_",
  "u_collector/_31749_", "u_collector/_31750_", "u_collector/_31751_", "u_collector/_31752_", "u_collector/_31771_",
  "u_collector/_31875_", "u_collector/_31883_", "u_collector/_31884_", "u_collector/_31885_", "u_collector/_31886_",
  "u_collector/_31887_", "u_collector/_31893_", "u_collector/_32096_", "u_collector/_32097_", "u_collector/place11750"]
reason = "the lanes' new order registers, which hang on existing leaves of core_clk, and the released cells that only fed the old D pins of the changed error registers, removed"

# MUTANTS
# The release's mutants were drawn and caught in its own configuration. Here they are drawn
# from the collector, which holds the new order check, and from the top's wiring. The other
# units, and the collector's rounding and clock gates, are simulated as written.
[[mutants.keep]]
module = "srm_tile"
reason = "unchanged since release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "srm_dispatcher"
reason = "unchanged since release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "srm_refill"
reason = "unchanged since release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "srm_xbar"
reason = "unchanged since release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "srm_ring"
reason = "unchanged since release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "srm_reset_sync"
reason = "unchanged since release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "srm_bf16_round"
reason = "unchanged since release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "srm_clock_gate"
reason = "unchanged since release 1.0, whose configuration draws its mutants"

# GOALS OF THE LATE CHANGE
# Derived in Sugarbird-SRM plan, Release 1.1, from the patch's synthesized size.
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4400
