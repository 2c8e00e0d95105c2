# Global route adjustments that keep M2 and M3 lighter for detailed routing
# Detailed routing spent most of its 85 minutes on M2 and M3 at the platform's flat 0.25 (run 017).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.25
