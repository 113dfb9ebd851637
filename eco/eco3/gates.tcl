# B2 PATCH ON SPARES
# Both new flops sit in cluster parser1, so the active bit is the one net that crosses to the rate
# search. The code-5 decode reuses nets of ECO 2 and of B1's parser: eco2_net06 and eco2_net07 are the
# code-4 write low and high, eco2_net08 the table reset, eco2_net01 and eco2_net02 the copy's last
# entry low and high, and rebuffer396 drives in_head[60] beside the parser. ECO 2's own in_head[60]
# net runs 112 um from an INVx1 and would break the slew limit with one more load. Register sources
# are QN pins, so each reads inverted.
# Each register: spare cluster, next-state net, and the chain flop that it goes ahead of, chosen from
# the trial's link slew and hold (runs/eco3.rst).
set registers {
  shadow_mode parser1 shadow_d {u_ingress.shadow_restrict[2]}
  cfg_mode    parser1 active_d {u_ingress.shadow_restrict[3]}
}

set gates {
  {config_valid parser1 NOR2x1  config_valid {A {reg u_ingress.in_head[63]} B {reg u_ingress.in_valid}}}
  {code_low     parser1 NOR2x1  code_low     {A {reg u_ingress.in_head[61]} B {pin rebuffer396 Y}}}
  {code_45_n    parser1 NAND2x1 code_45_n    {A config_valid B code_low}}
  {code_5_n     parser1 NAND2x1 code_5_n     {A {reg u_ingress.in_head[62]} B {net eco2_net06}}}
  {write_mode   parser1 NOR2x1  write_mode   {A code_45_n B code_5_n}}
  {write_4_5_n  parser1 NOR2x1  write_4_5_n  {A {net eco2_net07} B write_mode}}
  {write_mode_n parser0 INVx1   write_mode_n {A write_mode}}
  {shadow_next  parser0 AOI22x1 shadow_next  {A1 write_mode A2 {reg u_ingress.in_body[0]} B1 write_mode_n B2 {reg u_ingress.shadow_mode}}}
  {shadow_hold  parser0 INVx1   shadow_hold  {A shadow_next}}
  {shadow_d     parser1 NOR2x1  shadow_d     {A shadow_hold B {net eco2_net08}}}
  {active_d     parser0 AOI22x1 active_d     {A1 {net eco2_net02} A2 {reg u_ingress.shadow_mode} B1 {net eco2_net01} B2 {reg u_ingress.cfg_mode}}}
  {index_error  rate0   INVx1   index_error  {A {reg u_rate_search.rate_err[3]}}}
  {index_seen_n rate0   NAND2x1 index_seen_n {A index_error B {reg u_ingress.cfg_mode}}}
}
