# Mark index change on release 1.2's top
# Gates: name, spare function, new output net, inputs on nets of the top.
# Moves: a pin of the top taken to another net.

# core side: the mark is other than the default
gate mark_upper       or2   metal_mark_upper       A=eco_net_392 B=eco_net_430
gate mark_other       or2   metal_mark_other       A=metal_mark_upper B=eco_net_7

# core side: a configuration command loads only where its index agrees
gate index_disagrees  xor2  metal_index_disagrees  A=_05574_ B=metal_mark_other
gate config_refused   or2   metal_config_refused   A=_05655_ B=metal_index_disagrees
move _15570_ B metal_config_refused

# core side: the command decode takes both configuration indices
move _14783_ B _05575_

# APB side: the configuration goes under the marked index
gate link_index_marked ao22 metal_link_index_next  A1=eco_net_242 A2=eco_net_216 B1=eco_net_312 B2=eco_net_312
move u_apb_regs.link_index[1]$_SDFFE_PP0P_ D metal_link_index_next

# APB side: replies and aborts take both configuration indices
move _14368_ A _05232_

# Spares whose pins the frozen wiring of their neighbours shuts in
avoid spare_c48_or2 spare_c48_xor2
