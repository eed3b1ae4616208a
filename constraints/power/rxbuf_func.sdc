# Top constraints, functional mode, release 4.0

# Constraints of the grade
source [file join [file dirname [info script]] .. grade rxbuf_func.sdc]

# Spare header bits of the write word
# Each lane drives wr_data[219] and wr_data[255:235] at 0 (lane ports,
# "Compressed word"). The bank groups' write data registers load them
# through their local gate with no hold mux in front, so those registers
# hold the lanes' constant and no path reaches them.
foreach bit {219 235 236 237 238 239 240 241 242 243 244 245 246 247 248 249 250 251 252 253 254 255} {
  set_case_analysis 0 [get_pins "u_lane*/wr_data\[$bit\]"]
}
