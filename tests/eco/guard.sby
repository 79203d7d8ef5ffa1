[tasks]
free
ports

[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_slang sync_2ff.sv reset_sync.sv ahb_regs.sv ahb_regs_guard.sv desc_fifo.sv
free: read_verilog -sv -formal guard_proof.sv
ports: read_verilog -sv -formal -DPORTS guard_proof.sv
prep -top guard_proof
# The queue's storage is mapped to flops so that it starts at zero with the rest, because copies that
# start with different words differ at once.
memory_map
setundef -undriven -init -zero
select -assert-count 3 t:$check r:FLAVOR=assert %i
free: select -assert-count 0 t:$check r:FLAVOR=assume %i
ports: select -assert-count 3 t:$check r:FLAVOR=assume %i

[files]
sync_2ff.sv
reset_sync.sv
ahb_regs.sv
ahb_regs_guard.sv
desc_fifo.sv
guard_proof.sv
