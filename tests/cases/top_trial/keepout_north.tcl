# A keep-out of the top on M5 just north of the trial abstract, in front of tx_ack_valid
create_obstruction -region [list [expr {$block_x + 9.5}] [expr {$block_y + 16.5}] [expr {$block_x + 10.5}] [expr {$block_y + 18.0}]] -layer M5
