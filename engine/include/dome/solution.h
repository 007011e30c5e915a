#pragma once

#include <map>
#include <ostream>
#include <string>
#include <tuple>
#include <vector>

#include "dome/trunk.h"

namespace dome {

struct Prediction {
    double rise = 0, riseSlew = 0, fall = 0, fallSlew = 0;
    double trunk = 0;  // rising arrival at the pin, insertion left out
};

// Keyed by sink, mode, corner index.
using Predictions = std::map<std::tuple<int, std::string, int>, Prediction>;

// Which input each mux passes in a mode, from the reach records.
std::map<int, std::string> muxSelection(const Problem& problem, const std::string& mode);

// Planned slew at a trunk buffer or mux input: tree, tree node, mode, corner
using InputSlews = std::map<std::tuple<int, int, std::string, int>, double>;

struct Evaluation {
    Predictions predictions;
    InputSlews inputSlews;
    double wireCap = 0, pinCap = 0;
    int buffers = 0;
    bool slewViolation = false, capViolation = false;
    double worstSlew = 0;
};

Evaluation evaluate(const Engine& engine, const Trunk& trunk);

// Timing of every tree in one mode; trees that the mode leaves undriven are
// marked untimed.
std::vector<TreeTiming> timeTrees(const Engine& engine, const Trunk& trunk, int corner, const std::string& mode,
                                  std::vector<bool>& timed);
std::vector<std::string> modeNames(const Problem& problem);

// Names of the new cells and nets, fixed by tree order.
struct Naming {
    std::vector<std::vector<std::string>> bufferName;  // [tree][node]
    std::vector<std::vector<std::string>> outputNet;   // [tree][node], for drivers
};
Naming nameTrunk(const Problem& problem, const Trunk& trunk);

struct SolutionExtras {
    int round = 0;
    std::vector<std::string> records;  // engine state written after the predictions
};

// Spacing conflicts between the drawn shapes of different trunk nets.
std::vector<std::string> checkGeometry(const Engine& engine, const Trunk& trunk);

// Per clock: wire length per layer, buffers, capacitance and the trunk's own
// latency range per mode and corner, as `trunk` records
std::vector<std::string> trunkRecords(const Engine& engine, const Trunk& trunk, const Evaluation& evaluation);

void writeSolution(std::ostream& out, const Engine& engine, const Trunk& trunk, const Evaluation& evaluation,
                   const SolutionExtras& extras);
void writeSpef(std::ostream& out, const Engine& engine, const Trunk& trunk);

}  // namespace dome
