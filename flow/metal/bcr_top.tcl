# Edits of the patch in eco/mark_index_gates.txt
# Written by scripts/metal_patch.py from the start layout; make metal-plan writes it again

# gate, spare, new output net, inputs (pin net)
set metal_gates {
  {mark_upper spare_c57_or2 metal_mark_upper {A eco_net_392 B eco_net_430}}
  {mark_other spare_c04_or2 metal_mark_other {A metal_mark_upper B eco_net_7}}
  {index_disagrees spare_c02_xor2 metal_index_disagrees {A _05574_ B metal_mark_other}}
  {config_refused spare_c02_or2 metal_config_refused {A _05655_ B metal_index_disagrees}}
  {link_index_marked spare_c56_ao22 metal_link_index_next {A1 eco_net_242 A2 eco_net_216 B1 eco_net_312 B2 eco_net_312}}
}

# moved pins of the start: cell, pin, net
set metal_moves {
  {{_15570_} B metal_config_refused}
  {{_14783_} B _05575_}
  {{u_apb_regs.link_index\[1\]$_SDFFE_PP0P_} D metal_link_index_next}
  {{_14368_} A _05232_}
}
