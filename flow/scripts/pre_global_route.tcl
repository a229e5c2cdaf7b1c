# Repair settings at global route

# Keep the stock repair at global route from the buffer move, since no
# chain removal follows it there
set ::env(SETUP_MOVE_SEQUENCE) $::env(SETUP_SEQUENCE_NO_BUFFER)
