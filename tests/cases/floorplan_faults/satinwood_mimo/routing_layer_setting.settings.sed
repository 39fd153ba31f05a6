# expect: routing: the flow routes up to M8, the specification's top layer is M7
s/^MAX_ROUTING_LAYER := M7$/MAX_ROUTING_LAYER := M8/
