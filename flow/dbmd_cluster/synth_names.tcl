# Register arrays kept word for word

# Map the memories to flops here, with port widening off. Left to synthesis,
# the constant-address reads of node_word and credit merge into wide ports and
# the words are regrouped four to one, so that flop node_word[1][0] holds the
# RTL's node_word[4][0] and no longer pairs with its namesake.
memory -nowiden
