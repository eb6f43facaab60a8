# Engine power grid
source flow/lib/setup.tcl
read_stage pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The top's M7 straps land on the M6 straps, so all of M6 is pin and the engine is fed along
# its whole height. M6 straps repeat every 5.4 um, ten row pairs. The cell rails are thin
# (about 28 ohm/um for M1 and M2 together), and with M5 every 5.4 um a 30 uW clock buffer at
# a row end beside a keep-out dropped 6 mV, twice the engine's share. M5 every 2.7 um halves
# the longest rail run and doubles the via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files
# Their supply pins are M4 bars across the full width, reached from the M5 straps above. The
# straps are 0.216 um wide, the next width the kit allows, since each macro's 2 mW comes up
# through only two straps a net.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_stage pdn
