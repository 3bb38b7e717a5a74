#pragma once

#include <string>

#include "scenario.h"

// the directed reset tests, run on a scene as background traffic
Task<void> run_directed(const std::string& name, Scenario& scene);
