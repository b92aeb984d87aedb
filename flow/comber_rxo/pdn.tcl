# ============================================================================
# pdn.tcl
# Comber-RXO supply mesh, M8 and M9 over M5 landings
# ============================================================================

define_supplies

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# pdngen cannot take a via stack from the rails through an M8 strap, so the
# rails land on narrow M5 straps, as in the kit's own grid. Seven cut rows up
# to M8 keep most M6 tracks free; ten made M6 pads 0.756 um tall, above the
# deck's 0.64 um for M6 (M6.W.2, run r09).
# M8 and M9 stay under the deck's 2 um width limit and take its 1 um spacing
# for wide metal.
set strap_width   1.6
set strap_pitch   5.4
set landing_width 0.12

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $landing_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 0.5
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 0.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_v6 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The macros' M4 supply bars meet the core M5 straps, which cross every macro
# at least once per net
set link_file fakeregfile_64x64
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not $macros $link_file] \
    -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

# A link register file is 8.36 um wide, so the core straps cross it only
# once or twice per net, and run r13's worst drop (3.03% on VDD) sat at its
# supply pins. Its own M5 straps at a quarter of the core pitch feed its M4
# bars from the M8 mesh (2.70% in a trial on run r13's layout).
define_pdn_grid -name link_files -macro -cells $link_file -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid link_files -layer M5 -width $landing_width -spacing 0.072 \
    -pitch [expr {$strap_pitch / 4}] -offset 0.3
add_pdn_connect -grid link_files -layers {M4 M5}
add_pdn_connect -grid link_files -layers {M5 M8} -cut_pitch $cut_pitch_v6 -max_rows 7

pdngen
