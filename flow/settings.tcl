# ==============================================================================
# settings.tcl
# Settings of the Spree-OC implementation flow
# ==============================================================================

# Every stage sources this file first. Paths count from the repository root,
# which is the working folder of every stage.

set design_top       spree_oc
set design_params    {COLLECTORS 5}
set flow_threads     6
set build_dir        [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set lib_dir          $platform_dir/lib/NLDM
set lef_dir          $platform_dir/lef

set tech_lef         $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs        [list \
                         $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                         $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                         $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set cell_gds         [list \
                         $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                         $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_tech       $platform_dir/KLayout/asap7.lyt
set macro_master     fakeram7_64x256
set macro_lef        $lef_dir/fakeram7_64x256.lef
set macro_lib        $lib_dir/fakeram7_64x256.lib

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# FLOW_GRADE selects the grade: 800 (MHz, the default) or 938. The 800 MHz grade
# is built on the kit as installed. The 938 grade is built on the kit update
# from synthesis on: the update's Liberty, without the banned cells, and its
# wire estimates and extraction rules with the raised capacitance of M2 to M5,
# all written into KIT_BUILD by make kit-update. Both grades share everything
# else here, the floorplan among it.
set grade            [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : "800"}]
set kit_dir          [expr {[info exists ::env(KIT_BUILD)] ? $::env(KIT_BUILD) : "build/kit"}]
set rc_setup         $platform_dir/setRC.tcl
set rcx_rules        $platform_dir/rcx_patterns.rules
set pin_reference    ""
switch -- $grade {
    800 {}
    938 {
        set lib_dir   $kit_dir/lib
        set macro_lib $lib_dir/[file tail $macro_lib]
        set rc_setup  $kit_dir/setRC.tcl
        set rcx_rules $kit_dir/rcx_patterns.rules
        # Every signal pin keeps its place in the 800 MHz grade's floorplan:
        # make writes that floorplan's pin order here (scripts/pin_order.py).
        set pin_reference $build_dir/floorplan/pins_reference.txt
    }
    default { error "settings: unknown speed grade '$grade'" }
}

# Liberty by corner. Flops, latches and clock gates come from LVT alone, so the
# SLVT sequential libraries are never read. The RVT buffers only model the
# drivers outside the ports. The macro's view goes last, because the first file
# sets the units (ps, fF).
proc corner_libs {corner} {
    set dir $::lib_dir
    list \
        $dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
        $dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_SLVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_AO_SLVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_OA_SLVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
        $::macro_lib
}
set slow_libs        [corner_libs SS]
set fast_libs        [corner_libs FF]

# Cells that neither synthesis nor repair may use. The lowest drive of each AOI
# and OAI family is added by query (flow/cell_rules.tcl). The SLVT delay cells
# are barred because they leak most for the delay that they are there to add,
# and setup repair had put them where a buffer was wanted.
set dont_use_cells   {
    DFFHQx4_*    DFFLQ*   DFFASRHQN*
    SDF*         ICG*     DHL*        DLL*
    HB*_ASAP7_75t_SL
    *_ASAP7_75t_R
}

# Delay cells serve hold repair alone. The placer and electrical repair took
# them as buffers, and built the scan enable's tree of them.
set delay_cells      {HB*_ASAP7_75t_L}

# The final report fails above this share of SLVT cells.
set slvt_limit_pct   35

set tie_low          {TIELOx1_ASAP7_75t_L L}
set tie_high         {TIEHIx1_ASAP7_75t_L H}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set rtl_dir          [expr {[info exists ::env(FLOW_RTL)] ? $::env(FLOW_RTL) : "rtl"}]
set rtl_files        [lsort [glob $rtl_dir/*.sv]]
# Each grade's functional SDC is written from one template (scripts/gen_sdc.py).
set func_sdc         [expr {$grade eq "800" ? "constraints/spree_oc_func.sdc" : "constraints/spree_oc_${grade}_func.sdc"}]
set shift_sdc        constraints/spree_oc_shift.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site_name        asap7sc7p5t
set target_util      0.48

# Core fixed at RTL freeze, in um. The sizing from the netlist's area still
# runs and reports the utilization that it gives.
set frozen_core      {167.076 250.56}
set aspect_ratio     1.5
set die_margin       1.08
set seam_pitches     1
set macro_halo       {3.0 1.0}
set seam_blockage    {8.0 26.0}
set bank_macros      {u_sram_lo u_sram_hi}
set output_fence     {}
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25

# pins
set pin_layer_ns     M5
set pin_layer_ew     M6
set centre_span      4.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width       0.018
set m5_strap         {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap         {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap         {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set m6_m7_cut_pitch  {0.34 0.08}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Islands of one mix on a grid of tiles no larger than the pitch, in um, over
# the standard-cell area, each island in spare_rows rows. No point of the rows
# may lie farther than spare_reach from an island (Manhattan). Islands keep
# spare_port_clearance from the point where each port's buffer is placed, and
# those within spare_cfg_reach of the register port are clocked by clk_cfg.
# Only the outlines that set spare_islands get them.
set spare_islands        0
set spare_mix            {
    INVx2_ASAP7_75t_L    4
    BUFx2_ASAP7_75t_L    2
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    AOI22x1_ASAP7_75t_L  1
    OAI22x1_ASAP7_75t_L  1
    AO22x1_ASAP7_75t_L   1
    XOR2x1_ASAP7_75t_L   1
    SDFHx1_ASAP7_75t_L   1
    TIEHIx1_ASAP7_75t_L  1
    TIELOx1_ASAP7_75t_L  1
}
set spare_pitch          20.0
set spare_reach          20.0
set spare_rows           3
set spare_port_clearance 8.0
set spare_cfg_reach      20.0
set spare_cfg_ports      {cfg_*}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# FLOW_OUTLINE selects the outline: released (the default), which both speed
# grades were signed off in, or compact, a derivative built at the 938 grade.
# The compact core was sized at its first synthesis, where the scan netlist
# measured 7,652 um2 and the macros 12,449 um2: 65% of that at the aspect
# below, rounded up to whole sites and rows, is its frozen core. Its pins keep
# their side and their order along it from the 800 MHz grade's floorplan, and
# pins.tcl spreads each side over the new edges.
set outline          [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "released"}]
set pin_order_reference ""
set lp_layout          0
switch -- $outline {
    released {}
    compact {
        if {$grade ne "938"} { error "settings: the compact outline is built at the 938 grade" }
        set target_util         0.65
        set aspect_ratio        1.4
        set frozen_core         {148.662 208.17}
        # FLOW_ASPECT and FLOW_UTIL build a trial outline of another aspect or
        # utilization, its core sized from the content as at the first synthesis
        if {[info exists ::env(FLOW_ASPECT)] && $::env(FLOW_ASPECT) ne ""} {
            set aspect_ratio $::env(FLOW_ASPECT)
            set frozen_core  {}
        }
        if {[info exists ::env(FLOW_UTIL)] && $::env(FLOW_UTIL) ne ""} {
            set target_util $::env(FLOW_UTIL)
            set frozen_core {}
        }
        set pin_order_reference $pin_reference
        set pin_reference       ""
    }
    lp {
        # The low-power layout of the 16-warp part: the compact outline, core,
        # pins and pin order, with the spare islands of the 32-warp base layers
        # and the power settings below. It is built from a patched copy of rtl/
        # (make passes it in FLOW_RTL).
        if {$grade ne "938"} { error "settings: the low-power layout is built at the 938 grade" }
        set target_util         0.65
        set aspect_ratio        1.4
        set frozen_core         {148.662 208.17}
        set spare_islands       1
        set pin_order_reference $pin_reference
        set pin_reference       ""
        set lp_layout           1
    }
    w32 {
        # The 32-warp derivative: its own RTL (a patched copy of rtl/, which
        # make passes in FLOW_RTL), top, macro and constraints, in an outline
        # of its own. Each bank is one 256-row macro, so a column holds two
        # macros with a gap between them. The core was sized at the first
        # synthesis, where the scan netlist measured 7,545 um2 and the macros
        # 11,172 um2: 65% of that at the aspect below, rounded up to whole
        # sites and rows.
        if {$grade ne "938"} { error "settings: the 32-warp derivative is built at the 938 grade" }
        set design_top   spree_oc_w32
        set macro_master fakeram7_256x256
        set macro_lef    $lef_dir/fakeram7_256x256.lef
        # The kit update leaves the macros' views as they are.
        set macro_lib    $platform_dir/lib/NLDM/fakeram7_256x256.lib
        set slow_libs    [corner_libs SS]
        set fast_libs    [corner_libs FF]
        set func_sdc     constraints/spree_oc_w32_938_func.sdc
        set shift_sdc    constraints/spree_oc_w32_shift.sdc
        set bank_macros  {u_sram}
        set target_util  0.65
        set aspect_ratio 1.4
        set frozen_core  {143.424 200.88}
        set seam_blockage {}
        # Each bank's output register is fenced in front of the middle of
        # its read field: depth from the macro's halo, and height, in um.
        # FLOW_FENCE=off builds a trial without the fences.
        set output_fence {10.0 36.8}
        if {[info exists ::env(FLOW_FENCE)] && $::env(FLOW_FENCE) eq "off"} { set output_fence {} }
        set spare_islands 1
        if {[info exists ::env(FLOW_ASPECT)] && $::env(FLOW_ASPECT) ne ""} {
            set aspect_ratio $::env(FLOW_ASPECT)
            set frozen_core  {}
        }
        set pin_order_reference $pin_reference
        set pin_reference       ""
    }
    default { error "settings: unknown outline '$outline'" }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7
set grt_adjustment   0.15

# M4 carries the macro pins to the channel, and M6 and M7 the east pins over the
# east column. They keep nearly all their tracks, because the pin stubs already
# use up the reserve that the adjustment would keep.
set grt_layer_adjust {M4 0 M6 0.05 M7 0.05}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_core_chains 8
set sync_first_stage {*first_stage*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density    0.62
set place_seed       1
set setup_margin     0
set port_buffer      BUFx4_ASAP7_75t_L

# Electrical repair keeps a fifth of each slew and load limit in hand, because
# estimates read well below extraction on long nets of many loads.
set slew_margin      20
set cap_margin       20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root       BUFx12_ASAP7_75t_L
set clock_max_skew   40
set macro_tap_ahead  60
set macro_tap_window 20
set macro_delay_cell BUFx2_ASAP7_75t_L

# Hold repair keeps 10 ps in hand. On an input port path, detailed routing and
# sign-off's own extraction took 6.5 ps from the slack at global routing.
set hold_margin      10

# The routed layout is timed on extracted wires, and each endpoint below these
# targets at FF gets a delay cell ahead of it, if its setup slack at SS allows.
set hold_fix_target      12
set hold_fix_port_target 15
set hold_fix_setup_guard 50
set hold_fix_cell        HB1xp67_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Detailed routing and fill
# ------------------------------------------------------------------------------

set route_time_limit 2400

# Each threshold flavour needs fill of its own, so that implants abut alike.
set fill_cells       {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# ------------------------------------------------------------------------------
# Power recovery
# ------------------------------------------------------------------------------

# Only the low-power layout sets these: clock_tree_args are added to the
# register tree's command line. A trial may set them from LP_CTS_ARGS, and the
# port buffer from LP_PORT_BUFFER.
set clock_tree_args  {}
if {$lp_layout} {
    foreach {variable name} {clock_tree_args LP_CTS_ARGS port_buffer LP_PORT_BUFFER} {
        if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
    }
}
