# Flow settings of the top level

# Floorplan of the top
export TOP_NORTH_STRIP    = 10.0
export TOP_SOUTH_STRIP    = 6.0
export TOP_CHANNEL        = 12.0
export TOP_SPINE          = 50.0
export TOP_MIN_LAYER      = M2
export TOP_MAX_LAYER      = M7
# Depth of the fill and write-back port fence. A deeper fence takes in the clock tree's own buffers, which then
# cannot be legalized (DPL-0036).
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
# Dense M8 and M9 mesh, because the banks draw nearly all of the block's current
export TOP_MESH_PITCH      = 10.0

# Placement
export TOP_PLACE_DENSITY  = 0.40

# Clock tree: repeater spacing of the bank clock trunk
export TOP_TRUNK_SPACING = 100.0

# Routing: share of each layer's tracks kept free for the detailed router. It is low, because the west edge brings
# 445 fill and write-back pins into 48 um.
export TOP_ROUTE_ADJUSTMENT = 0.15

# Scan chains by clock domain
export TOP_SCAN_CHAINS    = core_clk {16 17 18} hclk {19}

# The top's detailed routing takes most of its build, so its routing and ECO stages run on more threads than the
# rest. The count is fixed here, whatever THREADS says, since the router's result depends on it.
TOP_ROUTE_THREADS := 12

# Timing ECO rounds of the top. Each round routes every signal net again (flow/eco_top.tcl), so a second round's
# setup repair is judged on wires that its own routing replaces. The threshold-voltage swap at finishing, which
# changes no wire, takes setup from there.
TOP_ECO_ROUNDS := 1
