# Settings of a slice that routes above its layers
export MAX_ROUTING_LAYER = M7
