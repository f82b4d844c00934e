# Flow settings of the top level

# Floorplan of the top
export TOP_NORTH_STRIP    = 10.0
export TOP_SOUTH_STRIP    = 6.0
export TOP_CHANNEL        = 12.0
export TOP_SPINE          = 50.0
export TOP_MIN_LAYER      = M2
export TOP_MAX_LAYER      = M7
# Depth of the fill and write-back port fence. At 49.5 um the clock tree's own buffers fell inside it and could not
# be legalized (DPL-0036), so it stays at 25 um, and the lower placement density spreads the cells around it.
export TOP_WEST_FENCE     = 25.0
# Height of the register block's fence in the spine, below the bank clock trunk at the spine's middle, and the cell
# density that sets its width
export TOP_REGISTER_FENCE_HEIGHT  = 20.0
export TOP_REGISTER_FENCE_DENSITY = 0.45

# Power grid
export TOP_M5_PITCH        = 10.8
export TOP_M6_PITCH        = 10.8
export TOP_M7_PITCH        = 10.8
export TOP_BANK_M7_PITCH   = 5.4
# The banks draw 286 of 293 mW. With the M8 and M9 mesh at 40 um the drop at a bank reached 35 mV (VDD) and 41 mV
# (VSS) against the top's 14 mV.
export TOP_MESH_PITCH      = 10.0

# Placement
export TOP_PLACE_DENSITY  = 0.40

# Clock tree: repeater spacing of the bank clock trunk
export TOP_TRUNK_SPACING = 100.0

# Routing: share of each layer's tracks kept free for the detailed router. The west edge brings 445 fill and
# write-back pins into 48 um, and a quarter off there overflowed by one or two tracks a cell.
export TOP_ROUTE_ADJUSTMENT = 0.15

# Scan chains by clock domain
export TOP_SCAN_CHAINS    = core_clk {16 17 18} hclk {19}

# The top's detailed routing takes most of its build, so its routing and ECO stages run on more threads than the
# rest. The count is fixed here, whatever THREADS says, since the router's result depends on it.
TOP_ROUTE_THREADS := 12

# Timing ECO rounds of the top. Each round removes every signal wire and routes the top again (flow/eco_top.tcl), so a
# round's setup repair is judged on wires that the next routing replaces: on make's build of bf8b6cd the first round
# took hold from +4.1 to +5.2 ps and slew slack from -25.4 to -5.8 ps, and setup went from -4.7 to -11.6 ps, then to
# -15.2 ps in the second. One round mends hold, slew and the slow clock leaves; the threshold-voltage swap at finishing
# (flow/finish_top.tcl), which changes no wire, takes setup and the last slew misses from there.
TOP_ECO_ROUNDS := 1
