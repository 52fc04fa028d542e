set planned_instances 25500
