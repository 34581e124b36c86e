# Version ECO search on a layout read from DEF

# Load the cells, the layout and its constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_CASE_DEF)
read_sdc $::env(ECO_CASE_SDC)

# Run the stage's search, which keeps the layout loaded here
source [file join [file dirname [info script]] version_eco.tcl]
