# Static drop estimate of the top's power grid, for judging a grid before a
# layout run. The grid is rebuilt on the floorplan from power.tcl, with any
# settings in GRID_SETTINGS replacing those of setup.tcl, and only the
# partitions draw current. The figures guide the grid; sign-off's IR check
# is the one that counts.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach file {checks floorplan power} {
    source $::env(FLOW_DIR)/lib/$file.tcl
}

set ::results $::env(RESULTS_DIR)
set ::reports $::results
file mkdir $::results
source $::env(FLOW_DIR)/rsp_top/setup.tcl
foreach {name value} $::env(GRID_SETTINGS) {
    if {![info exists $name]} {
        error "GRID_SETTINGS names $name, which setup.tcl does not set"
    }
    set $name $value
}

# old grid and its pins off
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
source $::env(FLOW_DIR)/rsp_top/power.tcl

# The kit's technology LEF gives no resistance. These are ohms a square and
# a cut, the values that sign-off's grid analysis prints in its run folder.
set grid_ohms {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
foreach {layer ohms} $grid_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

# workload power of each partition in W, from their sign-off runs
set partition_power {rsp_bank 0.0464 rsp_cseq 0.0245}
dict for {master watts} $partition_power {
    foreach inst [insts_of_master $master] {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
}
set_pdnsim_net_voltage -net VDD -voltage $typical_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::results/bumps_$net.vsrc -voltage_file $::results/$net.csv
}
