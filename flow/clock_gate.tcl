# The frontend gives every instance its own copy of the module, so the
# copies are renamed back before the latch model is replaced by the
# library gate.
chtype -set tpf_clock_gate t:tpf_clock_gate$*
techmap -map $::env(TPF_CLOCK_GATE_MAP) t:tpf_clock_gate
