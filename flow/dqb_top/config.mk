# Top level settings

# Routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
