#pragma once

#include <ostream>
#include <string>
#include <vector>

#include "dome/problem.h"
#include "dome/trunk.h"

namespace dome {

// Moves every mux that has a muxfree record to the free channel sites where
// its clocks' port runs and its own tree are shortest, and takes those sites
// out of the free runs. Returns the place records of the muxes that moved.
std::vector<std::string> placeMuxes(Problem& problem, const Models& models, std::ostream& log);

// Moves every mux that has a muxfree record to the place it has in `base`,
// a problem whose muxes are placed, where those sites are free; the others
// are placed as placeMuxes does. Returns the place records of the muxes
// that moved.
std::vector<std::string> placeMuxesAs(Problem& problem, const Problem& base, const Models& models, std::ostream& log);

// Per clock and corner, the load of the clock's port tree with the most
// latency behind it, as latest records
std::vector<std::string> latestRecords(const Engine& engine, const Trunk& trunk);

}  // namespace dome
