# M8 AND M9 RESISTANCE
# The platform's technology LEF gives M8 and M9 no resistance, so the final
# report's drop analysis stops on the top's upper mesh (PSM-0021). The values
# come from the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
