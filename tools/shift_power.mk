# ------------------------------------------------------------------------------
# shift_power.mk   Scan shift simulation with a dump of every net
# ------------------------------------------------------------------------------

# $(call SHIFT_POWER_SIM,dump): the scan shift run of scan_shift.mk, dumped.
SHIFT_POWER_SIM = $(SCAN_SHIFT_SIM) -vcd $1

# Poppy writes the scope of a cell with an escaped name (u_core/u_bist/q[0]$_DFF_PN0_)
# without escapes, so OpenROAD would read its slashes as hierarchy and leave
# the cell's pins without activity. Such scopes are escaped as OpenROAD
# writes the name.
SHIFT_POWER_VCD_FIX = sed -i '/^\$$scope module .*\//s/[][/]/\\&/g' $1
