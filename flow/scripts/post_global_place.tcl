# After global placement
# The ready registers go back to placed, so that legalisation may move them.
foreach inst $::ready_registers {
  $inst setPlacementStatus PLACED
}

# Supply pins of the port buffers added before global placement
global_connect
