# B3 PATCH ON SPARES
# Both new flops and the decode sit in cluster parser1, beside the dirty register and the copy control, and the
# strobe mask sits in rate0, the cluster nearest the strobe register. The active bit is the one net that crosses,
# on the cluster's BUFx2. Tapped nets of the low-power database, each the strongest copy near the cluster:
#   _10707_  a configuration word with code bits 62:61 at 01 (codes 4 to 7), INVx1 beside the decode
#   net2513  in_head[59] low, BUFx8 copy; net410 in_head[60] low, INVx3 copy
#   _09055_  no table write (codes 0 to 5), OA211 ahead of the dirty term NAND2 _47720_ and the table gate
#   net374   in_body[0], BUFx3 copy; net2442 the table reset, BUFx5 copy
#   _10555_  the copy's last entry and _10552_ its inverse, which load B2's index mode
# _47720_ drives the dirty term that the dirty register's next state, the copy start and the ready decode's open
# condition all read, so its B input takes the code-6 write too. rebuffer1193 is the only load of the strobe
# register that reaches the subband pass (its other load is a scan input), so its input takes the masked strobe.
# Register sources are QN pins, so each reads inverted.
# Each register: spare cluster, next-state net, and the chain flop that it goes ahead of, chosen from the trial's
# link slew and hold (runs/eco4.rst). The shadow bit joins chain 5 of 1,025 flops beside the cluster. The active bit
# joins chain 4 of 1,026, and chains 4 and 3 each give their first flop to the chain before them, so chain 2 of
# 1,025 ends one flop longer.
set registers {
  shadow_report_only parser1 shadow_d {u_ingress.cfg_beta[7]}
  cfg_report_only    parser1 active_d {g_slice[9].u_slice.u_accumulator.wb_sum[18]}
}

set gates {
  {code6_n       parser1 NAND2x1 code6_n       {A {net _10707_} B {net net2513}}}
  {write6        parser1 NOR2x1  write6        {A code6_n B {net net410}}}
  {write6_n      parser1 INVx1   write6_n      {A write6}}
  {table_write   parser1 INVx1   table_write   {A {net _09055_}}}
  {no_write      parser1 NOR2x1  no_write      {A table_write B write6}}
  {shadow        parser1 INVx1   shadow        {A {reg u_ingress.shadow_report_only}}}
  {shadow_next_n parser1 AOI22x1 shadow_next_n {A1 write6 A2 {net net374} B1 write6_n B2 shadow}}
  {shadow_d      parser1 NOR2x1  shadow_d      {A shadow_next_n B {net net2442}}}
  {active_d      parser1 AOI22x1 active_d      {A1 {net _10555_} A2 {reg u_ingress.shadow_report_only} B1 {net _10552_} B2 {reg u_ingress.cfg_report_only}}}
  {active_link   parser1 BUFx2   active_link   {A {reg u_ingress.cfg_report_only}}}
  {active        rate0   INVx1   active        {A active_link}}
  {strobe        rate0   NOR2x1  strobe        {A {reg u_rate_search.res_strobe} B active}}
  {strobe_n      rate0   INVx1   strobe_n      {A strobe}}
}

# Loads that move: each pin and the patch net that it takes.
set moved_pins {
  _47720_ B no_write
  rebuffer1193 A strobe_n
}
