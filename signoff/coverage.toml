# lines and branches that no input of the interface reaches
