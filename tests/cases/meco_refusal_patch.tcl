# A patch of three XOR cells at one register, for a layout with two XOR
# spares within reach
net write_n u_regs.write QN
gate xor2 first write_n write_n
gate xor2 second first write_n
gate xor2 third second write_n
