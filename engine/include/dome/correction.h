#pragma once

#include <map>
#include <string>
#include <tuple>

#include "dome/balance.h"
#include "dome/problem.h"

namespace dome {

struct Measurement {
    double latency = 0, slew = 0;
};

// Keyed by sink, mode, corner name.
using Measurements = std::map<std::tuple<std::string, std::string, std::string>, Measurement>;

struct Correction {
    int round = 0;
    Measurements measured;
};

Correction readCorrection(const std::string& path, const Problem& problem);

// What the engine needs from its previous solution: the round, its
// predictions and the anchors they were corrected with.
struct PreviousSolution {
    int round = 0;
    std::string rule;  // construction rules of the trunk it holds
    Measurements predicted;
    std::map<std::tuple<std::string, std::string, std::string>, Anchor> anchors;
};

PreviousSolution readPreviousSolution(const std::string& path, const Problem& problem);

}  // namespace dome
