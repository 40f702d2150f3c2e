# Release 1.1 patch on release 1.0.1's routed layout
#
# Function (Hermon-CCP specification, Changes by release): a block whose clamp acted takes the
# default set, so ccp_solver's hand-over selects the default set on
#   release 1.0.1: select = finish & (use_default_q | fail_q)
#   release 1.1:   select = finish & (use_default_q | fail_q | clamp_seen_q)
# The select (net _024854_) drives, through the buffer place5893, the NOR2 _069132_ whose buffered
# output loads the coefficient registers and the two OA21s that set bit 106 (c[6] = 1024) of each set.
# The flip-flops' QN outputs carry the inverted registers.
#
# Derivation: synthesis of release 1.0.1 maps the select to one AOI21 (_069131_ in the base netlist),
# ~((~use_default_q & ~fail_q) | ~finish). Synthesis of release 1.1's RTL maps it to an AND3 of the
# three inverted registers into a NOR2 with the inverted finish, AND3x1_ASAP7_75t_R and
# NOR2x1_ASAP7_75t_R; the patch takes those two cells and removes the AOI21. Nothing else differs
# between the two syntheses' select cones, and no register is added or removed.
#
# Lines: check CELL MASTER (the base holds it), remove CELL, add CELL MASTER, net NAME,
# connect CELL PIN REFERENCE, where REFERENCE is "net NAME" (a net of the patch) or "pin CELL PIN"
# (the base net on that pin, read before any edit). The text after "--" says what each line
# implements.

check   _069131_ AOI21x1_ASAP7_75t_R                              -- the base's select gate
check   {u_solver.use_default_q$_DFFE_PP_} SDFHx1_ASAP7_75t_L     -- use_default_q, QN = ~use_default_q
check   {u_solver.fail_q$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L         -- fail_q, QN = ~fail_q
check   {u_solver.clamp_seen_q$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L   -- clamp_seen_q, QN = ~clamp_seen_q

add     eco_select_keep AND3x1_ASAP7_75t_R                        -- keep = ~use_default_q & ~fail_q & ~clamp_seen_q
add     eco_select NOR2x1_ASAP7_75t_R                             -- select = ~(keep | ~finish)
net     eco_select_keep_net                                       -- keep

connect eco_select_keep A pin {u_solver.use_default_q$_DFFE_PP_} QN    -- ~use_default_q
connect eco_select_keep B pin {u_solver.fail_q$_SDFFE_PP0P_} QN        -- ~fail_q
connect eco_select_keep C pin {u_solver.clamp_seen_q$_SDFFE_PP0P_} QN  -- ~clamp_seen_q, the new term
connect eco_select_keep Y net eco_select_keep_net                      -- keep
connect eco_select A pin _069131_ B                                    -- ~finish, from the buffer that fed the AOI21
connect eco_select B net eco_select_keep_net                           -- keep
connect eco_select Y pin _069131_ Y                                    -- select, the AOI21's output net

remove  _069131_                                                        -- the base's select gate
