# Register names and encodings, sourced by the canonicalize step of synthesis

# Register arrays
# The arrays are small, so they become flip-flops here. The memory passes of
# synthesis would fold a read register into its port and leave an unnamed
# copy of the address register.
memory_collect
memory_map

# No recoding or merging
# Every state machine keeps its RTL encoding, and keep stops opt_merge from
# sharing equal registers (a Gray bit and the binary bit it equals, say).
setattr -set fsm_encoding "\"none\"" w:*
setattr -set keep 1 t:$*dff*

# opt_dff renames the flip-flops that it gives an enable or a reset, so it
# runs before the naming below
opt
simplemap t:$*dff*

# Unread bits
# Bits that nothing reads (the low bytes that the framer's ring shifts out)
# are removed as synthesis would have removed them.
setattr -unset keep {t:$_*DFF*}
opt_clean
setattr -set keep 1 {t:$_*DFF*}

# Register names
# Each bit is named after its RTL register, since the later renaming in ORFS
# takes the name of an output port that the register drives.
yosys rename -wire {t:$_*DFF*}
