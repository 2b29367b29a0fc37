upf_version 2.1

# supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_SW -elements {u_pipe4 u_pipe5 u_pipe6 u_pipe7}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# The board's regulator turns VDD_SW off, so the design holds no power switch.
add_port_state VDD -state {on 0.7}
add_port_state VDD_SW -state {on 0.7} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst ovl_top_pst -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst ovl_top_pst -state {on on ground}
add_pst_state switched_off -pst ovl_top_pst -state {on off ground}

# Every output of a switched pipe passes an AND gate on VDD in the parent (ovl_clamp in the RTL),
# so these strategies describe cells that are already there. The results and the spine outputs of
# each pipe have clamp enables of their own, low to clamp.
foreach pipe {4 5 6 7} {
  set index [expr {$pipe - 4}]
  set results [list u_pipe$pipe/res_valid u_pipe$pipe/res_data]
  set spine {}
  foreach port {bc_credit lrn_valid lrn_data rb_valid rb_data mbist_done mbist_fail pipe_ready scan_out} {
    lappend spine u_pipe$pipe/$port
  }
  set_isolation iso_result_p$pipe -domain PD_SW -applies_to outputs -elements $results \
    -clamp_value 0 -location parent -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal u_power_seq/result_clamp_n\[$index\] -isolation_sense low
  set_isolation iso_spine_p$pipe -domain PD_SW -applies_to outputs -elements $spine \
    -clamp_value 0 -location parent -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal u_power_seq/spine_clamp_n\[$index\] -isolation_sense low
}
