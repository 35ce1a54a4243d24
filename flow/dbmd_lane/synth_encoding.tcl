# No state machine recoding
setattr -set fsm_encoding {"none"} w:*
