# changes applied to the routed base database
