# The spare pool placed on the engine after global placement by the final
# stage's own procedure, so that the checks can run where CI's flow stops
place_spares [spare_regions [spare_logic_cells] $spare_clusters]
