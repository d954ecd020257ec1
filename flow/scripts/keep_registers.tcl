# Registers whose variable the RTL marks (* keep *) stay apart
# Yosys merges copies of a register that share one input, whatever the
# attribute on the variable says, so the attribute is also set on the
# registers that drive such variables.
setattr -set keep 1 a:keep {w:*} %i %ci1 {t:$*dff*} %i
