# expect: MAX_ROUTING_LAYER is M7, not M6
s/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M7/
