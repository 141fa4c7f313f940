# Fecht-DPD flow settings

export DESIGN_NAME = fecht_dpd
export DESIGN_NICKNAME = fecht_dpd
export PLATFORM = asap7
export FECHT_FLOW = $(dir $(DESIGN_CONFIG))

# Synthesis
# The netlist comes from the project's own synthesis at the slow corner.
export SYNTH_NETLIST_FILES = $(FECHT_NETLIST)
export SDC_FILE = $(FECHT_FLOW)../constraints/fecht_dpd.sdc
export FECHT_SDC = $(SDC_FILE)
export CORNER = WC

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM macros
export FECHT_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(FECHT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FECHT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Floorplan
# floorplan.tcl writes the outline, macros and pins as a DEF before this
# stage reads it. Rows keep 0.27 um from a macro, so that a 14.85 um channel
# still holds rows of 14 um, which get taps.
export FLOORPLAN_DEF = $(RESULTS_DIR)/fecht_dpd_floorplan.def
export MACRO_ROWS_HALO_X = 0.27
export MACRO_ROWS_HALO_Y = 0.27
export POST_FLOORPLAN_TCL = $(FECHT_FLOW)scan_swap.tcl
export PDN_TCL = $(FECHT_FLOW)pdn.tcl

# Placement
# The chains are stitched by location once the cells have their first
# places.
export POST_GLOBAL_PLACE_TCL = $(FECHT_FLOW)scan_stitch.tcl

# Port buffers and spare cells
# Each port's buffer is moved to its pin, so that the port net stays a stub
# (flow/port_buffers.tcl). Clusters of spares for metal-only fixes are
# placed after global placement and before repair and legalization, at the
# reach of the plan, closer over the logic most likely to change, and away
# from bins that placement has filled.
export PRE_RESIZE_TCL = $(FECHT_FLOW)pre_resize.tcl
export SPARE_REACH = 25
export SPARE_FOCUS_REACH = 15
export SPARE_PLACE_MARGIN = 2.5
# Focus registers moved up to 3.1 um in legalization, after the spares are
# placed, which left one 15.6 um from its nearest OR2 with the 2.5 um margin.
export SPARE_FOCUS_MARGIN = 4.5
export SPARE_FULL_DENSITY = 0.85
export SPARE_DENSITY_BIN = 5.4
export SPARE_FOCUS = u_apb.* \
	u_solve.state* u_solve.mode* u_solve.*count* u_solve.row* u_solve.col* u_solve.*index* u_solve.kk* \
	u_solve.*_pipe* u_solve.commit* u_solve.access* u_solve.done u_solve.coef_valid u_solve.coef_ack u_solve.coef_err \
	u_lane*.locked u_lane*.count* u_lane*.bad* u_lane*.aligned u_lane*.block_next* u_lane*.history* \
	u_lane*.crc* u_lane*.received* u_deskew.*
export POST_RESIZE_TCL = $(FECHT_FLOW)place_repair.tcl
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Slew and capacitance repair
# Repair aims 20% inside the Liberty limits. Placement's wire estimates left
# the scan_en tree's flop pins up to 0.364 ns against 0.32 ns once routed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock trees and timing repair
# Hold is repaired at the fast corner with 20 ps in hand beyond the
# uncertainty. The routed layout's extraction took up to 15 ps off what the
# global routes promised, and a margin of 10 ps left a scan path failing.
export HOLD_SLACK_MARGIN = 20

# Routing
# Signals and clocks stay on M2 to M7, and M8 and M9 carry only the grid.
# The kit's technology file has no antenna rules, so the antenna repair of
# the router finds nothing to do.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FECHT_FLOW)global_route.tcl

# Routed hold repair
# Hold is repaired once more on the extracted routed design, 10 ps beyond the
# uncertainty, because the router's extraction read up to 2 ps more
# optimistic than sign-off's.
export POST_DETAIL_ROUTE_TCL = $(FECHT_FLOW)route_hold.tcl
export ROUTED_HOLD_MARGIN = 10

# Routed setup recovery
# Paths under 20 ps of setup slack in the router's own timing are sped up by
# threshold swaps before the hold repair. The router read setup about 5 ps
# lower than sign-off on the layouts with spares.
export ROUTED_SETUP_MARGIN = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(FECHT_FLOW)upper_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FECHT_FLOW)final_report.tcl
