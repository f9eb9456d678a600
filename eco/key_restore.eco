# the key restore's part of the change, on the frozen routed top; read by scripts/eco_top_diff.py
# Registers are named as in the RTL, or by instance name where synthesis left a copy. A register's output is tapped
# on the net where the old logic of the changed registers read it, else at the register.

# rounds 7 to 4 from the bus: the half register's cone reads the station's output register (in_data) in place of
# the hold register, bit for bit. Both registers give QN, so the polarity is kept
move west_restore.half_key[*] west_restore.hold_data[0:47] station_0.out_word[0:47]
move east_restore.half_key[*] east_restore.hold_data[0:47] station_ingress.out_word[0:47]

# half_valid loads store & in_restore out of reset, built as ~(~in_valid | ~in_restore | hold_valid | ~rst)
cell west_hold_valid INVx1_ASAP7_75t_R A=west_restore.hold_valid/QN
cell west_half_valid_off OR4x1_ASAP7_75t_R A=station_0.out_select/QN B=station_0.out_word[128]/QN C=west_hold_valid/Y D=core_reset.stage[1]$_DFF_PN0_/QN
cell west_half_valid_next INVx1_ASAP7_75t_R A=west_half_valid_off/Y
point west_restore.half_valid D west_half_valid_next/Y

cell east_hold_valid INVx1_ASAP7_75t_R A=east_restore.hold_valid/QN
cell east_half_valid_off OR4x1_ASAP7_75t_R A=station_ingress.out_valid/QN B=station_ingress.out_word[128]/QN C=east_hold_valid/Y D=core_reset.stage[1]$_DFF_PN0_/QN
cell east_half_valid_next INVx1_ASAP7_75t_R A=east_half_valid_off/Y
point east_restore.half_valid D east_half_valid_next/Y
